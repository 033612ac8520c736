Slice, first routed layout
==========================

The first slice RTL went from synthesis to a routed and filled layout at full
size in one pass of the flow (floorplan 104.112 x 286.740 um, ten SRAMs,
54,636 cells after repair, utilization 64.5%). Setup missed by 28.5 ps after
routing and hold by 17.3 ps, both on one path:

::

   Startpoint: ld_user[7] (input port clocked by core_clk)
   Endpoint: ld_ready (output port clocked by core_clk)
    275.84  621.80 ^ input external delay
      1.59  721.68 ^ ld_ready (out)
   -275.84  691.27   output external delay
            -30.41   slack (VIOLATED)

``ld_ready`` was chosen per target from ``ld_user`` in the same cycle, so two
40% port budgets left about 138 ps for the logic between them. The hold miss at
the fast corner was the same feedthrough with zero minimum delays at both ends.
Every register-to-register path met (the dot engines' product stage had 2.2 ps
in hand).

The fix took the feedthrough out of the RTL: ``ld_ready`` now comes from a
register in front of a one-beat load buffer, and the handshake outputs are
masked by a registered reset instead of the ``core_rst_n`` pin. The interface
specification was changed to match (load port and resets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack at SS, routed
     - -30.4 ps (``ld_user`` to ``ld_ready``)
     - see the runs table
   * - worst hold slack at FF, routed
     - -17.3 ps (same path)
     - see the runs table
   * - paths from an input port to an output port
     - 4 (``ld_ready``, ``row_credit``, ``row_open``, ``res_valid``)
     - none

Not run on that layout: the sign-off command, equivalence and DRC.
