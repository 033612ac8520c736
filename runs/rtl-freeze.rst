RTL freeze
==========

The RTL is frozen at commit 668bb25, which split the collector's group
storage across the notch and registered the ring's free flag. One file under
``rtl/`` has changed since, for the reason given below. The other changes
after it are in the layout, the constraints' use and the checks.

The last RTL changes and their reasons:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 668bb25
     - collector storage in two halves, readiness and last-flag registers,
       ring free flag
     - the top's route stalled above the notch (run top-route-2)
   * - 37ffd82
     - RTL checks armed by a code that only a reset loads
     - a random-start gate-level run fired a check before any reset
       (run top-signoff-1)
   * - 1c94818, e73226c
     - late-ready stages load their free entry on room alone; the egress takes
       turns by pointer
     - clock gate enables missed after the top's clock tree (run top-route-2)
   * - 32785af
     - slice row outputs from their own registers
     - the top missed on ``row_credit`` and ``row_open`` after its tree

Coverage and mutants at the freeze (``signoff run --only
lock,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - nba_slice
     - 99.8%
     - 99.5%
     - 90%
     - 95%
   * - nba_top
     - 100%
     - 100%
     - 96.7%
     - 85%

No coverage exclusion is used. Every later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - bb7038d
     - the ring stop's ``tx_ready`` is the open slot alone, without the
       slice's offer; a new RTL check asserts that an open slot with a
       chunk offered injects
     - the timing report after the top's clock tree (run top-route-4): the
       loop from a slice's ``ring_tx_valid`` through its stop into its own
       ``ring_tx_ready`` missed setup by 10.6 ps, and it was the flow's last
       miss of run top-route-3
   * - 543292b, b971fa7
     - the row stager counts a credit as outstanding from the edge after
       the one that drives it (from ``credit_q``, the copy off the pin)
     - a beat without credit sampled at the edge that drives a credit was
       taken as a row beat; the ``credit_edge`` tests of both benches fail
       without the change
   * - 543292b
     - the register block's start detector loads the start request during
       a core reset, so a request that meets a core reset never starts
     - a START that met a one-cycle core reset set ERROR.ABORT and then
       ran; the top bench's ``start_reset`` test fails without the change

The change touches the top only, and the slice is unchanged. The slice pops
a chunk only while it holds one, and its own RTL check holds that it never
holds one while it offers pass, so every pop is still an inject outside
hold and reset. The top bench passes all nine runs (dot rate 0.9852), the
routed top is proved equal to the changed RTL, and the mutant check at the
top still passes.

The two mends of release 1.2 were laid out with both levels again (runs
rtl-mend-layout and release-1.2). Both routed levels are proved equal to
the mended RTL, and both benches pass every run, the new ones included.
