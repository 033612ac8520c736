RTL freeze
==========

The RTL is frozen at commit 668bb25, which split the collector's group
storage across the notch and registered the ring's free flag. No file under
``rtl/`` has changed since. The changes after it are in the layout, the
constraints' use and the checks only.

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
