Runs
====

One row per run that decided something, newest first. WNS and TNS are setup at
SS, hold is the worst hold slack at SS or FF, all in ps. Overflow is global
routing's, DRC the router's violation count. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - signoff-memory
     - both
     - make signoff from a clean clone of commit e166989 on a 48 GB machine without swap, the check adding a swap file for the top's run: slice PASS, top PASS; peaks 26.0 GB (layouts) and 56.0 GB of memory and swap (top's run)
     - slice +8.57, top +10.60
     - 0.0
     - slice +8.25, top +2.88 (shift FF)
     -
     - 0
     - slice 7,058, top 8,733
     - signoff-memory.rst
   * - memory-probe
     - top
     - the top's whole sign-off at -j 4 without swap on release 1.2's layouts: killed by the kernel at 46.3 GB after power had passed
     -
     -
     -
     -
     -
     -
     - signoff-memory.rst
   * - release-1.2-repeat
     - both
     - release 1.2 again on a second machine (commit b48e2c5, documents only since 572a320), then both levels at the release bars: slice PASS, top PASS
     - slice +8.57, top +10.60
     - 0.0
     - slice +8.25, top +2.88 (shift FF)
     -
     - 0
     - slice 7,058, top 8,733
     - release-1.2.rst
   * - release-1.2
     - both
     - whole sign-off of both levels from a clean clone (commit 572a320): slice PASS, top PASS
     - slice +8.57, top +10.60
     - 0.0
     - slice +8.25, top +2.88 (shift FF)
     -
     - 0
     - slice 7,058, top 8,733
     - release-1.2.rst
   * - rtl-mend-layout
     - both
     - both levels of the mended RTL to GDS in the working build with loose flow rows, five passes: slice output loads, credit count copy, M1 notch mend in a stage of its own
     - slice +8.6, top +7.5 (flow, extracted)
     - 0.0
     - slice +8.3, top +3.0 (flow)
     -
     - 0
     - slice 7,058
     - rtl-mend-layout.rst
   * - release-1.1
     - both
     - whole sign-off of both levels from a clean clone (commit 96d3c81): slice PASS, top PASS
     - slice +11.7, top +1.66
     - 0.0
     - slice +7.8, top +1.69 (func FF)
     -
     - 0
     - slice 7,040, top 8,733
     - release-1.1.rst
   * - top-window-probe
     - top
     - clock-tree and route stages on copies of release-1.1's databases: window fitting met the clock-tree gate, the route gate then failed (-31.1 to -44.2 with windows, -10.9 on the rule-based estimate)
     - cts +5.0, route -9.2 to -44.2
     -
     - cts +2.0
     -
     -
     -
     - top-window-probe.rst
   * - top-eco-mend
     - top
     - eco and final on release-1.0's routed top (commit edd6bc1), sign-off stopped in drc by a machine shut-down
     - top +1.7
     - 0.0
     - top +1.7 (func FF), +2.0 (shift FF)
     -
     - 0
     -
     - top-eco-mend.rst
   * - release-1.0
     - both
     - whole sign-off of both levels from a clean clone (commit eccc667): slice PASS, top FAIL
     - slice +11.7, top +1.4
     - 0.0
     - slice +7.8, top -0.26 (shift FF)
     -
     - 0
     - slice 7,040, top 8,733
     - release-1.0.rst
   * - release-1.0-try-1
     - both
     - stopped at the top's wire-table check (commit 63756b0); slice PASS
     - slice +11.7
     -
     -
     -
     - 0
     -
     - release-1.0.rst, wire-table.rst
   * - top-closure-refit
     - top
     - final with the table refitted on the builder's layout
     - -7.2 flow
     -
     - -1.1 flow
     -
     - 0
     -
     - wire-table.rst
   * - top-closure-3
     - top
     - final with the builder's tree and the closure fixes (commit afd2bf8)
     - +1.2 flow
     - 0.0
     - +0.3 flow
     -
     - 0
     -
     - top-closure.rst
   * - top-closure-2
     - top
     - final, sign-off timing and clock checks (designed tree, slew and AXI fixes)
     - +1.8 flow, +4.6 sign-off
     - 0.0
     - +0.5 flow, +0.4 sign-off; port skew 47.1 against 34.5
     -
     - 0
     -
     - top-closure.rst
   * - top-closure-1
     - top
     - final, sign-off timing checks (commit 6fe343c)
     - +1.0 flow, +2.9 sign-off
     - 0.0
     - +1.2 flow, -11.7 shift at sign-off
     -
     - 0
     -
     - top-closure.rst, top-clock-tree.rst, wire-table.rst
   * - top-closure-stock
     - top
     - final with the stock tree, for comparison
     - +3.7 flow
     -
     - -12.2 flow
     -
     - 0
     -
     - top-clock-tree.rst
   * - slice-closure-1
     - slice
     - final, sign-off timing checks (commit 25f741b)
     - +11.7 flow and sign-off
     - 0.0
     - +7.8 flow
     -
     - 0
     -
     - wire-table.rst
   * - top-grt-estimate
     - top
     - global-route estimate against extraction on the final netlist (layout of top-route-4)
     - -54.7 estimated, +5.3 extracted at SS alone
     -
     -
     -
     -
     -
     - top-grt-estimate.rst
   * - clock-trees
     - both
     - insertion delay and skew of both routed levels (layouts of slice-signoff-6 and top-route-4)
     -
     -
     -
     -
     -
     -
     - clock-trees.rst
   * - top-signoff-3
     - top
     - sign-off, whole run, SIGNOFF PASS, figures recorded (layout of top-route-4)
     - +2.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     -
     - 0 on 771 windows
     - 8,602.6 at sign-off
     - top-signoff-3.rst
   * - top-route-4
     - top
     - final, GDS, eco stage, flat timing; sign-off timing, routing, IR and levels run alone, part of DRC
     - +6.0 extracted, +2.2 sign-off timing (+16.2 placed, -0.0 after tree)
     - 0
     - +10.1, +4.1 sign-off timing
     - 1,390 edges over the adjusted capacity, all within free tracks
     - 0
     - 6,995 placed
     - top-route-4.rst
   * - slice-signoff-6
     - slice
     - sign-off, whole run, SIGNOFF PASS, figures recorded
     - +0.3 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 7,043
     - slice-signoff-6.rst
   * - top-signoff-2
     - top
     - sign-off, killed for memory after slack
     - -14.9 (sign-off, eco margin 3 ps)
     - -4,298
     - +8.1 (sign-off)
     -
     - not judged
     - 7,193 placed
     - top-signoff-2.rst
   * - top-route-3
     - top
     - final, GDS, eco stage, flat timing, sign-off timing
     - -4.5 extracted, -7.3 sign-off timing (+3.7 placed, -0.02 after tree)
     - -4.5 extracted, -14.8 sign-off timing
     - +9.4, +11.2 sign-off timing
     - 499 edges over the adjusted capacity, all within free tracks
     - 0
     - 7,193 placed
     - top-route-3.rst
   * - slice-signoff-5
     - slice
     - sign-off, whole run, SIGNOFF PASS
     - +0.3 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 7,043
     - slice-signoff-5.rst
   * - rtl-freeze
     - both
     - RTL frozen at 668bb25
     -
     -
     -
     -
     -
     -
     - rtl-freeze.rst
   * - top-signoff-1
     - top
     - sign-off, all groups but routing and drc
     - -79.8 extracted (flow)
     -
     - +6.5 extracted (flow)
     -
     - 1,037 (flow)
     - 7,003
     - top-signoff-1.rst
   * - top-route-2
     - top
     - final, GDS, flat timing
     - -79.8 extracted (+22.9 placed, -0.03 after tree)
     - -4,237 extracted
     - +6.5
     - 18,142 edges over the adjusted capacity
     - 1,037 and 37 opens
     - 7,003
     - top-route-2.rst
   * - slice-signoff-4
     - slice
     - sign-off, whole run, SIGNOFF PASS
     - +6.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 6,982
     - slice-signoff-3.rst
   * - top-second-place
     - top
     - clock tree
     - +20.3 placed, -52.8 after tree
     - 0 placed, -405 after tree
     - met
     - not run
     - not run
     - 6,907
     - top-first-route.rst
   * - slice-signoff-1
     - slice
     - sign-off, whole run
     - +5.0 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 7,040
     - slice-signoff-1.rst
   * - slice-route
     - slice
     - final, views
     - +6.2 extracted
     - 0
     - +10.4
     - 0
     - 0
     - 7,040
     - slice-signoff-1.rst
   * - top-first-route
     - top
     - detailed route (stopped)
     - -242.6 global route
     - -39,541.6
     - met at tree
     - none
     - 46,400
     - 7,200
     - top-first-route.rst
   * - slice-first-route
     - slice
     - final
     - -28.5 (-30.4 port path)
     - -28.5
     - -17.3
     - 0
     - 5
     - 7,475
     - slice-first-route.rst
   * - first-synthesis
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - first-synthesis.rst
