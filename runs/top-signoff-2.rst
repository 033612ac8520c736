Top, second sign-off run
========================

The top was judged on the first clean route of run top-route-3, with its eco
stage aiming 3 ps past zero (flow: setup -3.8 ps, hold +8.8 ps), and on the
slice of run slice-signoff-5. ``signoff run signoff/nba_top.toml -j 3`` ran
alone on the machine.

::

   PASS  equiv        6 of 6 items passed, 267 s
   PASS  grid         7 of 7 items passed, 809 s
   PASS  macros       7 of 7 items passed, 1243 s
   PASS  rtl          6 of 6 items passed, 1245 s
   PASS  crossings    4 of 4 items passed, 1303 s
   PASS  coverage     3 of 3 items passed, 1392 s
   FAIL  power        3 of 4 items passed, 1462 s
           fail pending/*: nothing fails under the pending row nba_top:power: remove the row
   FAIL  parasitics   3 of 4 items passed, 1598 s
           fail pending/*: nothing fails under the pending row nba_top:parasitics: remove the row
   PASS  electrical   13 of 13 items passed, 1600 s
   OPEN  slack        35 of 36 items passed, 1607 s
           fail setup/func/SS: -0.014888 ns (at least 0), row_data[856] to u_slice_6/row_data[88];
           655 of 29791 endpoints miss, by 4.298 ns in all
   PASS  corners      11 of 11 items passed, 1611 s

The run was then killed by the machine's memory limit: the command's own
process grew past 45 GB while its routing and DRC checks ran, as in run
top-signoff-1. Routing, DRC, IR drop, LVS, the bench and gate-level runs,
mutants, clocks, the SDC checks, levels and record have no verdict from it.
Parasitics and power now pass, so their rows are gone.

Slack at every mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - -14.9
     - +33.5
     - +113.9
     - +18.8
     - +181.0
     - +8.1
   * - shift
     - +441.3
     - +33.5
     - +508.9
     - +18.8
     - +547.2
     - +8.1

The misses are row inputs of the slices. In the flow the same paths met by
3 ps. The sign-off's extraction puts the mean clock arrival, from which the
310 ps input budget counts, about 18 ps later than the flow's. The eco
stage now aims 20 ps past zero and sees the core inputs 25 ps late, and the
command's timing of the resulting layout is in run top-route-3. An earlier run of this series, before the slew margin,
had found three test-enable pins up to 34 ps over the 320 ps slew limit and
setup +9.7 ps; the electrical check now passes.
