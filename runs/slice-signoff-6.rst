Slice, sixth sign-off run
=========================

The slice was rebuilt with the flow's extraction now setting the kit's via
resistance (commit e583ce6) and its abstract's pins holding their own metal
at the edge (commit 25146ad). The routed repair had nothing to change, so the
layout, the netlist and the GDS came out as in run slice-signoff-5, and only
the LEF and the timing views differ. The RTL is unchanged.

The whole run (``signoff run signoff/nba_slice.toml -j 4 --record``) passed:

::

   PASS  slack        36 of 36 items passed, 463 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  routing      6 of 6 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 2518 s
           note: the deck ran on 64 of the die's 319 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2617 s
   figures: synth_cells=39469 die_area_um2=29853 core_area_um2=29853 cell_area_um2=7043 wire_length_um=4.9925e+05
            power_mw=97.187 period_ns=0.6896 setup_slack_ns=0.000311 hold_slack_ns=0.010065 timed_endpoints=36904
   SIGNOFF PASS nba_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup passes by 0.3 ps, hold by 10.1 ps, and the drop is within 1%. The run
wrote its figures to ``runs/signoff.csv``, which until now held those of run
slice-signoff-4. Four mutants survive: engine 1's token memory enable held on, engine 1's
clock gate without its reset term, the systolic array's old-word load held
on, and token memory 0's enable taken on every load write. For the first
three, each output of all nine slice runs was logged in every cycle with the
mutant applied by hand, and random lockstep runs of the slice against each
mutant (12 runs of 200,000 cycles and 8 with about 130 resets each) found no
differing cycle. The fourth is of the same kind as the first and was not
run by hand.
