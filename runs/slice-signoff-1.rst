Slice, first whole sign-off run
===============================

The sign-off command ran whole on the routed slice of the RTL after the port
fixes (a saved copy of ``build/nba_slice``: 51,553 cells, 104.112 x 287.28 um,
``signoff run signoff/nba_slice.toml -D build=build/snap_slice``). It took 43
minutes on 6 cores and ended SIGNOFF FAIL, with 24 checks passed and four
failed:

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": slice_id[0], slice_id[1], slice_id[2]
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst gen_engine[1].u_engine_gate.u_icg/SE 0.3395 ns (at most 0.32), load_slew15825/A 0.3384 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; (the same pins)
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.8943 % (at most 1), 13.3 mV at clkbuf_0_core_clk (53.19, 0)
   figures: synth_cells=39480 cell_area_um2=7052.4 power_mw=97.882 period_ns=0.6896
            setup_slack_ns=0.009963 hold_slack_ns=0.010061 timed_endpoints=36900

The fourth, record, failed because ``runs/signoff.csv`` did not exist yet.

Passed: lock, placement, size, grid, design, lvs, equiv, crossings,
parasitics, slack, corners, routing, power, coverage, bench, macros, rtl,
gatesim, drc (64 of 319 windows), exceptions, clocks, constrained, sdc and
mutants. The ``rtl`` check rests 1,078 of 26,588 compare points, the adder
trees' partial sums, on 20,000 random cycles rather than a proof. Power and IR
drop are estimates, because the SRAM views are typical only and their power is
the stated 3.0 and 1.5 mW.

Causes and fixes:

- ``slice_id`` is tied at the top as the plan gives it, and no slice function
  reads it. It is now listed under ``[[allow]]`` with that reason.
- The ``test_mode`` net is held by case analysis, so repair left it alone and
  its slew reached 0.34 ns at three clock-gate test pins. The flow buffers it
  next.
- VSS drops 1.9% near the clock root at the south edge, against the slice's
  1% share. The grid is being reworked; until then the item stands in
  ``signoff/pending``.
