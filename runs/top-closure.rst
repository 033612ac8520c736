Top closure on the new flow
===========================

Run top-closure-1 laid the top out with the fitted wire table, the stage
margins and the clock tree from the data flow (commit 6fe343c), on the
slice of run slice-closure-1. The sign-off's timing and electrical checks
alone (``signoff run signoff/nba_top.toml --only
parasitics,slack,clocks,electrical``) then passed func mode at every
corner, with setup +2.9 ps at SS and hold +1.1 ps at FF, and failed two
items of another kind::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer544/A 0.3243 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/shift/TT: -0.002764 ns (at least 0), axil_awaddr[4] to u_regs.write_address[2]$_DFFE_PP_/D
            fail hold/shift/FF: -0.011662 ns (at least 0), axil_wdata[3] to u_regs.write_data[3]$_DFFE_PP_/D; 9 of 29805 endpoints miss

Diagnosis
---------

``rebuffer544`` drives the scan enable of eight clock gates. Case analysis
holds that net constant in both modes, so the flow's timer leaves its slew
unread and no repair saw it; the sign-off reads slew on every net. The
previous layout passed by 2 ps.

The hold misses are on the AXI4-Lite inputs into the register block in
shift mode. There the register block is clocked through its clock gate's
test enable, while func mode, the only mode that the flow times, clocks it
through the divider. The inputs' minimum delay is 0 in both modes.

Fix
---

- The route stage repairs slew and load on held nets too, with a quarter
  of each slew limit in hand.
- The eco stage asks the AXI inputs for 15 ps more hold in func mode, where
  their setup has hundreds of ps in hand. A first try repaired shift mode
  in a repair pass of its own on the routed layout (run
  top-closure-2a): its setup targets under the shift constraints resized
  3,122 cells and left func setup at -18.1 ps in the flow, so it was taken
  out.

Second finding: port skew
-------------------------

Run top-closure-2 (the tree from the data flow with both fixes) passed the
timing and electrical checks at every corner, and the clock checks failed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       11 of 13 items passed
            fail port_skew/func/SS/core_clk: 0.047079 ns (at most 0.03448),
              u_collector.u_egress.g_pointer.g_entry[1].stored_data[109]$_DFF_P_/CLK at 0.7735, mean 0.7264;
              126 of 1046 port registers over

The tree balances each column on its mean, so the groups behind the
deepest clock gates (the egress pointer here) sit up to 47 ps after the
mean, where a port register may stand 34.5 ps (5% of the period) from it.
A variant that held every gate's group back to the latest of its column
(781 buffers) left columns 2 and 5 about 70 ps after their slices and
setup at -46.4 ps after the tree, and was stopped there. The flow went
back to the tree builder's tree, which passed this check on the previous
flow, with the two fixes above (run top-closure-3). The tree from the data
flow stays in the flow as ``make TOP_TREE=designed``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-closure-1
     - top-closure-2a
     - top-closure-2
     - top-closure-3
   * - clock tree
     - from the data flow
     - from the data flow
     - from the data flow
     - builder
   * - setup / hold after the tree, flow
     - -12.6 / +0.8 ps
     - -12.6 / +0.8 ps
     - -12.6 / +0.8 ps
     - -0.7 / -1.7 ps
   * - setup on global routes, repaired
     - -42.2 ps
     - -35.6 ps
     - -49.4 ps
     - -9.2 ps
   * - setup extracted after detailed route
     - -13.8 ps
     - -12.9 ps
     - -16.8 ps
     - -23.9 ps
   * - final setup / hold, flow
     - +1.0 / +1.2 ps
     - -18.1 / +11.4 ps
     - +1.8 / +0.5 ps
     - +1.2 / +0.3 ps
   * - sign-off timing, electrical and clock checks
     - func passes; shift hold -11.7 ps, scan-enable slew 324.3 ps
     - not run
     - timing and electrical pass (setup +4.6 ps, hold +0.4 ps); port
       skew 47.1 ps against 34.5 ps
     - not run; see the release run

Runs top-closure-2 and -3 used 8 and 7 threads. The release run rebuilds
the flow of top-closure-3 from a clean clone.
