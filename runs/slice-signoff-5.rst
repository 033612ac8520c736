Slice, fifth sign-off run
=========================

The slice was rebuilt after two layout changes that the top called for
(commit 20147c3). Its pins now reach 0.288 um into the outline, so that a top
wire can end inside a pin with its line-end keepout clear of the slice's own
wiring. The longer pins on the north edge took the VDD rails there off their
straps' vias, and a first run failed the IR drop at 1.27% (limit 1%) at the
row stager. VDD now has M3 stitches beside its straps like VSS. The RTL is
unchanged.

The whole run (``signoff run signoff/nba_slice.toml -j 4``) passed:

::

   PASS  routing      6 of 6 items passed, 587 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 2564 s
           note: the deck ran on 64 of the die's 319 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2667 s
   figures: synth_cells=39469 cell_area_um2=7043 wire_length_um=4.9925e+05 power_mw=97.187
            period_ns=0.6896 setup_slack_ns=0.000311 hold_slack_ns=0.010065 timed_endpoints=36904
   SIGNOFF PASS nba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-4
     - slice-signoff-5
   * - setup slack at SS
     - +6.5 ps
     - +0.3 ps
   * - hold slack
     - +9.7 ps
     - +10.1 ps
   * - IR drop, worst rail
     - 0.70%
     - 0.72%
   * - power (projection workload, TT)
     - 96.9 mW
     - 97.2 mW

Setup now passes by 0.3 ps. The flow's own extraction read 0.0 ps after
routing, against +2.4 ps in the fourth run, so the extra M3 stitches cost the
slice a few ps of routing room. The run's figures were not written to
``runs/signoff.csv``, which still holds those of the fourth run.
