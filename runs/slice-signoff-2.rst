Slice, second sign-off run (stopped)
====================================

The second whole run judged the slice after three flow fixes: routing repair
on the ``test_mode`` net, M3 stitches between the ground rails, and an abstract
that keeps its edge as drawn. It was stopped after 18 minutes, once it had
shown the next fault, so that the rebuilt slice could be judged instead.

::

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row nba_slice:electrical:slew/func/SS: remove the row
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.032859 ns (at least 0), scan_in to u_sequencer.op_chunks[5]$_DFFE_PP_/SI; 1 of 18115 endpoints miss

The slew fix held (0.258 ps worst against 0.32 ns), so its pending rows went.
The hold miss came from the func constraints' new false path from the scan
input: it dropped hold as well as setup, so the flow, which repairs in func
mode with ``scan_en`` free, no longer padded the path to the chain's first
register, and shift mode found it 33 ps short. The func false paths on the scan
ports now drop setup only. The rebuilt slice met every stage gate (final setup
+11.8 ps, hold +10.7 ps).

Not reached before the stop: IR drop, power, coverage, mutants, gate-level
simulation, DRC, clocks.
