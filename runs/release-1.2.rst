Release 1.2
===========

Release 1.2 is commit 572a320. Run release-1.2 is one ``make signoff
THREADS=8`` from a clean clone of that commit with ``build/`` empty, on a
48 GB machine with a 40 GB swap file, started at 00:30 UTC and ended with
the top's verdict at 01:51. Against release 1.1 it carries the two RTL
mends (row credits counted from the edge after the one that drives them,
and no start for a request that meets a core reset), the slice's output
loads, the hold padding in the kit's flavour order, and the M1 notch mend
in a stage of its own (run rtl-mend-layout). A first clean run of commit
3fc1289 stopped in the top's four-state check, which read a netlist copy
that the scan check was still writing under ``make -j2``. Commit 572a320
gives each check its own copy, and this run started afresh.

``make views view-check test-view-check THREADS=4`` and ``make pictures``
ran in the working build, whose final slice and top netlists and DEF files
equal this run's byte for byte. ``make rc-fit-slice`` ran there as well.
``make stage-margins`` ran in this run's clone afterwards. ``signoff run
--release`` was not run in this run; both levels passed it on the same
layouts in run release-1.2-repeat (below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - memory and swap check, before the run and before the top's sign-off
     - PASS (49.8 GB free memory and 42.9 GB swap; 43.5 GB and 42.9 GB)
   * - slice flow to GDS and views
     - every gate passed, the clock-tree gate's hold through its row of
       ``signoff/pending`` (-0.20 ps); final setup +8.6 ps, hold +8.3 ps
   * - ``signoff run signoff/nba_slice.toml``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - slice equivalence (layout and RTL jobs)
     - both exit 0
   * - slice scan shift, 1 chain of 8,134 flops; four-state check on the RTL;
       SLVT share of the final layout
     - PASS, PASS, 17.16% (PASS)
   * - top flow to GDS
     - every gate passed, the clock-tree and global-route setup gates
       through their rows (+0.05 ps and -28.55 ps); mend: 1 notch found,
       2 cells moved, clean at try 5; 20 flavour swaps for hold, none left
       under 3 ps; final setup +7.5 ps, hold +3.0 ps
   * - top equivalence (layout and RTL jobs)
     - both exit 0
   * - top scan shift, 8 chains; four-state check on the routed netlists
     - PASS, PASS
   * - flat timing
     - func SS setup +6.9 ps, func FF hold +3.3 ps, shift FF hold +3.1 ps
   * - ``make rc-fit-top``
     - PASS: every layer within 10% (widest M3 -5.9%, M5 -4.9%), global-route
       WNS 9.6 ps from extraction (-28.6 against -19.0 ps)
   * - SLVT share of the top's final layout
     - 23.13% (PASS)
   * - ``signoff run signoff/nba_top.toml -j 12``
     - SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, faults
   * - ``make stage-margins``
     - PASS at every stage of both levels; no endpoint fails at sign-off
   * - ``make views``, ``make view-check``, ``make test-view-check``
     - every view written; view check within 4.48 ps at SS and 3.42 ps at
       FF against 5 ps; the bad view fails at ``egress_valid``
   * - ``make rc-fit-slice``
     - PASS: every layer within 3.9%, global-route WNS 3.0 ps from
       extraction (+6.2 against +9.2 ps)

Every flow gate figure of both levels equals that of the working build's
passes in run rtl-mend-layout, at the same 8 threads, and the final
netlists and DEF files of both levels are byte-identical to the working
build's, so the flow repeats exactly at its pinned thread count.

From the sign-off reports::

  PASS  slack        36 of 36 items passed, 172 s          (slice)
  SIGNOFF PASS nba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  routing      6 of 6 items passed, 2688 s           (top)
  PASS  drc          3 of 3 items passed, 3125 s
          note: the deck ran on 771 of the die's 3854 windows; --seed draws others
          note: 434933 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS nba_top: 31 passed; not applicable: frozen, antenna, faults

The whole run took 1 h 21 min, the layouts of both levels about 27 min
and the top's sign-off about 51 min of it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS, sign-off
     - +8.57 ps
     - +10.60 ps
   * - hold, worst corner, sign-off
     - +8.25 ps (FF)
     - +3.25 ps (func, FF); shift FF +2.88 ps
   * - port skew
     - 13.8 ps
     - 25.9 ps (34.5 ps allowed)
   * - clock insertion at SS (``make clock-report``)
     - 320.2 to 342.2 ps at the registers, mean 327.4 ps
     - top registers 607.7 to 679.2 ps, slices' registers 636.2 to
       688.8 ps (flat)
   * - utilization
     - 62.3%
     - 66.0%
   * - SLVT share, placed and final (``make vt-share``)
     - 21.2%, 17.2%
     - 8.8%, 23.1%
   * - static IR drop
     - 0.70%
     - 1.79%
   * - router violations; DRC beyond the stock rules
     - 0; 0
     - 0; 0 on the 771 windows drawn
   * - cells, synthesized
     - 38,983
     - 26,950
   * - mutants caught
     - 93.3% (all), 95% (control)
     - 96.7% (all), 90% (control)

Surviving mutants
-----------------

At the slice three of the drawn mutants survive: engine 1's token memory
enable held on, engine 1's clock gate without its reset term, and the
systolic array's old-word load held on. At the top three survive: the systolic clock gate's
enable held high, the stager's write flag set by reset, and the
collector's grant register loading while a granted group waits. These are
the same as in release 1.1.

What this release leaves open
-----------------------------

The rows of ``signoff/pending`` are the top's clock-tree and global-route
setup gates and the slice's clock-tree hold gate, each at its figure in
this run. The README lists the other open items.

Repeat on a second machine
--------------------------

Run release-1.2-repeat is one ``make signoff THREADS=8`` in a clean work
tree of commit b48e2c5, which differs from 572a320 only in documents,
with ``build/`` empty, on a second 48 GB machine of the same kind with a
40 GB swap file and ``signoff`` 1.6d, started at 02:24 UTC and ended with
the top's verdict at 03:55. Every figure in the tables above came out the
same: SIGNOFF PASS at the slice (29 passed) and at the top (31 passed),
with setup +8.57 ps and hold +8.25 ps at the slice and setup +10.60 ps,
hold +3.25 ps (func FF) and +2.88 ps (shift FF) at the top; every flow
gate at the same figure; SLVT 17.16% and 23.13% on the final layouts;
both equivalence jobs of each level exit 0; scan shift, the four-state
checks and flat timing pass. The final layouts it wrote are::

  build/nba_slice/final.def sha256=64429a05b6a03dbb802da0f56dda71665ec4e794bad207cd02e5a0ff1a44e6de
  build/nba_slice/final.v   sha256=728695d3cd871c6674f2c9547ee8306f409294dead32d85ed723eeabdf5ccd6e
  build/nba_top/final.def   sha256=7d0f0fbe33404082b60110589af48a42bcdda58bccad5f5e6252efda0a1a05f7
  build/nba_top/final.v     sha256=bb1b4a334a073753785ea2876304e243607ce7ab53487a0848d5f8c4fe62f79b

``make rc-fit-slice`` on the same tree gave every layer within 3.9% and
the global-route WNS 3.0 ps from extraction; ``make rc-fit-top`` in the
run gave every layer within 5.9% (M3 -5.9%, M5 -4.9%, M4 -4.8%) and
9.6 ps.

After it, on the same databases, each with an output folder of its own
(the slice's from 03:56 to 04:13 UTC, the top's from 04:39 to 05:52, the
memory check passing before it with 49.9 GB of memory and 42.9 GB of swap
free)::

  signoff run signoff/nba_slice.toml --release --out build/signoff/release_slice
  SIGNOFF PASS nba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/nba_top.toml --release -j 12 --out build/signoff/release_top
  SIGNOFF PASS nba_top: 31 passed; not applicable: frozen, antenna, faults

The test command, ``.ci/run`` in a clean clone of b48e2c5 with an empty
HOME and only the system's PATH, passed in 41 minutes (03:56 to 04:37
UTC), beside the slice's release run.
