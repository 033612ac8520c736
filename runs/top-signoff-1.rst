Top, first sign-off runs
========================

The top was judged as it stands after run top-route-2: routed to GDS with
1,037 router violations and 37 opens above the notch, extracted setup -79.8 ps
at SS. The sign-off command was run on the slice's signed-off views.

The first whole run was killed by the machine's memory limit during the
routing check (33 GB), while a CI dry run shared the machine. Before that it
failed the structure check on the scan lockup latches, ``axil_rresp`` and the
register bits that no register stores, and the equivalence checks on each
slice's scan input, which stitching rewires. All are now listed in
``signoff/nba_top.toml`` with their reasons (commit e5e5ece).

The second whole run passed those checks, and failed only the gate-level
simulation:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed1, seed2: ERROR 2.760 ns cycle 4: axil_bvalid without a write that took place
   PASS  mutants      2 of 2 items passed

In a run that starts every register at random, the bench judged the register
port before the cfg reset had reached it. The bench now waits for the first cfg
reset, as the specification's reset rules give it. An earlier random-start
failure, in which a sequencer assertion fired before any reset, was mended in
the RTL by arming the checks with a code that only a reset loads; both
synthesized netlists stayed byte for byte the same.

The second run was stopped in its routing check, whose verdict is known from
the flow (1,037 violations), to leave time for the remaining checks, which
were then run with ``--only`` (routing and drc left out):

::

   PASS  gatesim      18 of 18 items passed, 230 s
   ERROR power        0 of 1 items passed
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line 3936619, syntax error
   ERROR ir           0 of 1 items passed
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line 3936619, syntax error

The gate-level runs now pass on both netlists. The sign-off's own extraction
of the shorted route wrote a SPEF that its timer could not read, so power and
IR drop ended in errors, and the run was then killed by the machine's memory
limit (49 GB) while it went on with the parasitics. Parasitics, slack,
electrical, corners, clocks, sdc, constrained, exceptions, lvs, levels and
goals were therefore not judged on the top, nor were routing, drc and record.
All of these wait for a clean route. The top is not signed off.

The mutants check passed at the top (``signoff run --only mutants``), with two
survivors that still need a better test: the slice's systolic clock gate
enable held high, and the row stager's write flag set instead of cleared by
reset (``nba_row_stager.sv`` line 196).
