Release 1.0
===========

Release 1.0 is commit eccc667. Run release-1.0 is one ``make signoff
THREADS=8`` from a clean clone of that commit with ``build/`` empty, on a
48 GB machine with a 40 GB swap file, started at 01:16 UTC. ``make views
view-check test-view-check THREADS=4`` then ran in the same clone on the
same databases. A first attempt from commit 63756b0 (run
release-1.0-try-1) stopped at ``make rc-fit-top``, whose M6 miss then had
no row in ``signoff/pending``. Commit eccc667 added that row and changed
nothing else that the build reads.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - memory and swap check, before the run and before the top's run
     - PASS (49.9 GB free memory and 42.9 GB swap; 47.9 and 42.9)
   * - slice flow to GDS and views
     - every gate passed; final setup +11.7 ps, hold +7.8 ps
   * - ``signoff run signoff/nba_slice.toml``
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
   * - slice equivalence (layout and RTL jobs)
     - both exit 0
   * - slice scan shift, 1 chain of 8,133 flops
     - PASS
   * - four-state check on the RTL
     - PASS
   * - top flow to GDS
     - every gate passed, the clock-tree and global-route gates through
       their rows of ``signoff/pending`` (-0.7 ps and -9.2 ps); final
       setup +1.2 ps, hold +0.3 ps
   * - top equivalence (layout and RTL jobs)
     - both exit 0
   * - top scan shift, 8 chains
     - PASS
   * - four-state check on the routed netlists
     - PASS, no control output unknown from cycle 8
   * - flat timing
     - func SS setup +1.5 ps, func FF hold +0.2 ps, shift FF hold +0.7 ps
   * - ``make rc-fit-top``
     - M6 +15.7% against 10%, global-route WNS 14.7 ps from extraction;
       passes through its rows of ``signoff/pending``
   * - ``signoff run signoff/nba_top.toml -j 12``
     - SIGNOFF FAIL: 27 passed; failed: drc, slack, record; not
       applicable: lock, frozen, antenna, faults
   * - ``make views``, ``make view-check``, ``make test-view-check``
     - every view written; view check within 2.34 ps at SS and 1.32 ps at
       FF against 5 ps; the bad view fails as it must
   * - ``make stage-margins``
     - PASS at every stage of both levels

The lock item is not applicable in a clone that has no locked copy beside
it; ``signoff lock`` in the working tree gave LOCK PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS, sign-off
     - +11.7 ps
     - +1.4 ps
   * - hold, worst corner, sign-off
     - +7.8 ps (FF)
     - -0.26 ps (shift, FF; func FF +0.5 ps)
   * - port skew
     - 12.1 ps
     - 29.5 ps (34.5 ps allowed)
   * - clock latency, SS
     - 371.1 ps mean, 26.5 ps skew
     - top registers 566.2 to 642.3 ps (flat), slices' registers up to
       686.8 ps
   * - utilization
     - 62.3%
     - 66.0%
   * - SLVT share, placed
     - 17.6%
     - 9.2%
   * - static IR drop
     - 0.70%
     - 1.78%
   * - router violations, DRC beyond the stock rules
     - 0, 0
     - 0, 2 markers of V0.M1.AUX.3 on the 771 windows drawn
   * - cells, synthesized
     - 39,469
     - 26,915 (342,207 over both levels)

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
     - +107.4, +132.2 ps
   * - clock tree (5 ps)
     - +8.1, +48.0 ps
     - -4.9, +58.6 ps
   * - global route (5 ps)
     - -10.2, +18.7 ps
     - +4.3, +31.5 ps

No endpoint that fails at sign-off had its margin in hand after any stage.

The top's failures
------------------

The top's run printed::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.00026 ns (at least 0), row_data[86] to u_slice_0/row_data[86]; 1 of 29805 endpoints miss
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length'
              at (648.40, 65.74) in nba_top, (662.87, 70.06) in nba_top; stock blocks have none
    FAIL  record       15 of 16 items passed
            fail wire_length_um: 1.7822e+06, recorded as 1.7447e+06 (within 3.49e+04)

The hold miss is in shift mode, which the flow does not repair for hold.
In the same run flat timing of both levels met it by 0.7 ps, so the 1 ps
lies between the slice's Liberty view and its own netlist. Asking the row
inputs for 3 ps more hold in the eco stage, on a copy of the release's
routed database (run top-eco-rows), brought final setup to +2.9 ps but
func hold at FF to -0.4 ps in the flow, so that change was not taken. The
DRC markers lie among filler, decap and small logic cells in the strip
east of the notch and were not traced further in this release. The record
compared the run's figures with those of the previous flow;
``runs/signoff.csv`` now holds the release run's.

``signoff run --release``
-------------------------

``signoff run signoff/nba_slice.toml --release`` ran in the release clone
on the release's slice, with its own output folder, and gave SIGNOFF PASS
(28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults), so no item of the slice stays open at the release bars.
``signoff run signoff/nba_top.toml --release -j 12`` ran in the same clone
on the release's top and gave SIGNOFF FAIL with the same three items as
the plain run (slack hold/shift/FF -0.26 ps, drc rule V0.M1.AUX.3 with two
markers, record wire_length_um against the previous flow's figure); 27
passed, and lock, frozen, antenna and faults were not applicable. The
first two stay open in ``signoff/pending``; the record's figures in
``runs/signoff.csv`` were updated from the release run after it.
