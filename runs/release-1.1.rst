Release 1.1
===========

Release 1.1 is commit 96d3c81. Run release-1.1 is one ``make signoff
THREADS=8`` from a clean clone of that commit with ``build/`` empty, on a
48 GB machine with a 40 GB swap file, started at 06:20 UTC and ended with
the top's verdict at 07:52. ``make stage-margins``, then ``make views
view-check test-view-check THREADS=8`` and ``make pictures`` ran in the
same clone on the same databases afterwards. Against release 1.0, the eco
stage of the top mends M1 notches over cells' V0 cuts and pads the row
inputs' hold by threshold flavour (run top-eco-mend), and
``signoff/pending`` no longer holds the top's shift-hold and V0.M1.AUX.3
rows. The slice's flow and its results are unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - memory and swap check, before the run
     - PASS (50.2 GB free memory and 42.9 GB swap)
   * - slice flow to GDS and views
     - every gate passed; final setup +11.7 ps, hold +7.8 ps
   * - ``signoff run signoff/nba_slice.toml``
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
   * - slice equivalence (layout and RTL jobs)
     - both exit 0
   * - slice scan shift, 1 chain of 8,133 flops; four-state check on the RTL
     - PASS, PASS
   * - top flow to GDS
     - every gate passed, the clock-tree and global-route gates through
       their rows of ``signoff/pending`` (-0.7 ps and -9.2 ps); eco: 2 M1
       notches found and mended in 5 tries, 46 flavour swaps for hold;
       final setup +1.2 ps, hold +1.5 ps
   * - top equivalence (layout and RTL jobs)
     - both exit 0
   * - top scan shift, 8 chains; four-state check on the routed netlists
     - PASS, PASS
   * - flat timing
     - func SS setup +0.8 ps, func FF hold +1.7 ps, shift FF hold +2.0 ps
   * - ``make rc-fit-top``
     - M6 +15.7% against 10%, global-route WNS 14.7 ps from extraction;
       passes through its rows of ``signoff/pending``
   * - ``signoff run signoff/nba_top.toml -j 12``
     - SIGNOFF PASS: 30 passed; not applicable: lock, frozen, antenna,
       faults
   * - ``make stage-margins``
     - PASS at every stage of both levels
   * - ``make views``, ``make view-check``, ``make test-view-check``
     - every view written; view check within 2.34 ps at SS and 1.32 ps at
       FF against 5 ps; the bad view fails as it must
   * - ``make pictures``
     - failed first: its recipe named the top's placed picture without
       asking make to draw it; the target now depends on the three
       pictures, and the rerun drew them. Only the top's final picture
       changed (the eco stage's mend)

The lock item is not applicable in a clone that has no locked copy beside
it.

``signoff run --release``
-------------------------

After the whole run, ``signoff run signoff/nba_slice.toml --release`` and
``signoff run signoff/nba_top.toml --release -j 12`` ran in the same clone
on the same databases, each with an output folder of its own
(``build/signoff/release_slice``, ``build/signoff/release_top``), the
memory check passing between them (49.9 GB free memory, 42.9 GB swap)::

  SIGNOFF PASS nba_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nba_top: 30 passed; not applicable: lock, frozen, antenna, faults

So no item of either level stays open at the release bars.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS, sign-off
     - +11.7 ps
     - +1.66 ps
   * - hold, worst corner, sign-off
     - +7.8 ps (FF)
     - +1.69 ps (func, FF); shift FF +1.98 ps
   * - port skew
     - 12.1 ps
     - 30.1 ps (34.5 ps allowed)
   * - clock latency, SS
     - 371.1 ps mean, 26.5 ps skew
     - top registers 566.2 to 640.8 ps (flat), slices' registers up to
       686.8 ps
   * - utilization
     - 62.3%
     - 66.0%
   * - SLVT share, placed (``scripts/vt_share.py``)
     - 17.6%
     - 9.2%
   * - static IR drop
     - 0.70%
     - 1.78%
   * - router violations; DRC beyond the stock rules
     - 0; 0 on the 64 windows drawn
     - 0; 0 on the 771 windows drawn
   * - cells, synthesized
     - 39,469
     - 26,915 (342,207 over both levels)
   * - wire length
     - 504,042 um
     - 1,782,217 um

From the top's sign-off report::

  PASS  slack        36 of 36 items passed, 234 s
  PASS  drc          3 of 3 items passed, 3647 s
          note: the deck ran on 771 of the die's 3854 windows; --seed draws others
          note: 437003 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS nba_top: 30 passed; not applicable: lock, frozen, antenna, faults

``runs/signoff.csv`` now carries the top's setup and hold figures from
this run; its other figures are unchanged.

Stage margins
-------------

``make stage-margins`` on the release layouts against their sign-off
timing, loss to sign-off on the endpoints within 35 ps of the limit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice: median, 99th percentile
     - Top: median, 99th percentile
   * - placement (10 ps)
     - +31.8, +133.4 ps
     - +108.3, +131.9 ps
   * - clock tree (5 ps)
     - +8.1, +48.0 ps
     - -4.2, +58.5 ps
   * - global route (5 ps)
     - -10.2, +18.7 ps
     - +4.8, +31.2 ps

No endpoint that fails at sign-off had its margin in hand after any stage.

What this release leaves open
-----------------------------

The rows of ``signoff/pending`` that remain are the top's two flow gates
(``flow_slack_nba_top_cts``, ``flow_slack_nba_top_route``) and its two
measured results (``grt_wns_nba_top``, ``rc_fit_nba_top``). Run
top-window-probe tried three fixes for the gates on this release's
databases; none closed both (``runs/top-window-probe.rst``).
