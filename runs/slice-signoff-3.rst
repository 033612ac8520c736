Slice, third and fourth sign-off runs
=====================================

The slice was rebuilt from a clean build folder after its row outputs were
moved onto their own registers (commit 32785af). Every flow gate passed:
routed setup +2.4 ps and hold +10.0 ps on the extracted wires, 0 router
violations, 51,507 cells at 62.1% of the core.

The third whole run (``signoff run signoff/nba_slice.toml --record``) passed
every check on the layout, and failed only because two rows of
``signoff/pending`` no longer matched a miss:

::

   FAIL  ir           2 of 3 items passed, 1044 s
           fail pending/drop/VSS: nothing fails under the pending row nba_slice:ir:drop/VSS: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nba_slice:record: remove the row

The M3 ground stitches took the VSS drop from 1.89% to 0.69% (4.81 mV at the
value SRAM), and VDD dropped 0.70%. The run wrote ``runs/signoff.csv``. With
both rows removed, the fourth run passed whole:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       14 of 14 items passed
   figures: synth_cells=39469 cell_area_um2=6981.9 wire_length_um=4.9772e+05 power_mw=96.938
            period_ns=0.6896 setup_slack_ns=0.006541 hold_slack_ns=0.009743 timed_endpoints=36904
   SIGNOFF PASS nba_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Fourth run
   * - setup slack at SS (sign-off)
     - +10.0 ps
     - +6.5 ps
   * - hold slack (sign-off)
     - +10.1 ps
     - +9.7 ps
   * - VSS drop
     - 1.89%
     - 0.69%
   * - power (projection workload, TT)
     - 97.9 mW
     - 96.9 mW

What the pass leaves out, from the run's own notes: the SRAM views are
typical only, so paths through them, their power and the IR drop are
estimates; the DRC deck ran on 64 of the 319 windows; there is no LVS deck
for the kit, so only the wiring to the cells' pins was traced; the ``rtl``
check rests 1,078 of 26,591 compare points (the engines' partial sums) on
random cycles rather than a proof.

Five mutants survived inside the thresholds (26 of 30 caught in the whole
draw, 19 of 20 in the control draw): the value-mode result reservation
(``nba_sequencer.sv`` line 573), a token SRAM's enable held high, the engine
clock gate without its reset term (``nba_slice.sv`` line 273), the token
enable held by ``load_write``, and the systolic array's ``first_pipe``
select.

The stall run now holds two projections behind ``res_ready`` after value
readouts, which catches the first of them (27 of 30 caught, ``signoff run
--only mutants``). The other four change nothing that the slice's ports or
the specification show: the two SRAM enables add only reads whose data no
valid beat uses, the engine keeps no reset state and flushes its stages
before each use, and the systolic array's old word reloads the same value,
because the value memory's output changes only on a read. They stand as
known weaknesses of the slice bench.
