Hand-off views and view check
=============================

``nba_top`` goes to chip integration as a hard block with the views below,
which ``make views`` writes into ``build/views/`` from the final databases
of both levels. Run views-check built them from the slice's final database
of 22:15 (sha256 ``6a729172...``) and the top's of 00:10 (sha256
``1138fe90...``, with its ``final.spef`` of 00:11, sha256 ``e1302bea...``), and then ran ``make view-check``
and ``make test-view-check`` on them. Every figure below comes from that run
and those databases, made with this command:

.. code-block:: text

   make -o build/nba_slice/final.odb -o build/nba_slice/nba_slice_slow.lib \
     -o build/nba_slice/nba_slice_fast.lib -o build/nba_slice/nba_slice_typical.lib \
     -o build/nba_top/final.sig -o build/nba_top/final.def THREADS=4 views view-check test-view-check

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Source
   * - GDS
     - ``nba_slice.gds``, ``nba_top.gds``
     - copies of each level's ``final.gds``
   * - LEF
     - ``nba_slice.lef``, ``nba_top.lef``
     - the slice's own abstract, and the top's from ``flow/top/views.tcl``
   * - Liberty
     - ``nba_X_slow.lib``, ``nba_X_fast.lib``, ``nba_X_typical.lib``
     - the slice's own views, and the top's from ``flow/top/views.tcl`` in
       one session a corner
   * - Netlist
     - ``nba_slice.v``, ``nba_top.v``
     - copies of each level's ``final.v``
   * - SPEF
     - ``nba_X_slow.spef``, ``nba_X_fast.spef``, ``nba_X_typical.spef``
     - copies of each level's ``final.spef``
   * - SDC
     - ``nba_X_func_C.sdc``, ``nba_X_shift_C.sdc`` for each corner C
     - ``write_sdc`` after reading the committed constraints, then resolved

The kit's extraction rules hold one model, so the three SPEF files of a
level are the same extraction under the corner's name.

The top's LEF keeps the pins as the floorplan placed them and replaces the
writer's obstructions, which covered the whole bounding box. The notch
(x 350.784 to 584.496 um, 67.5 um deep) is open on every layer, and a band
of 0.3 um along each edge is open on M4 and M5 at the pins only. The script
checks that every port group sits on its edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Groups
   * - north
     - M5
     - 1056
     - row bursts
   * - notch west wall
     - M4
     - 259
     - ingress
   * - notch east wall
     - M4
     - 262
     - egress
   * - notch ceiling
     - M5
     - 109
     - AXI4-Lite, ``cfg_phase``, ``core_clk``
   * - west
     - M4
     - 20
     - resets and test

VDD and VSS are pins on M9 only, 111 stripes in all, left open in the M9
obstruction.

The top's Liberty is written with constraints read under ``TIMING_VIEWS=1``,
so without the input drivers. Its delay arcs hold no derate, which the
chip's derates then scale once, and its setup and hold arcs hold the
block's derates (checked on the slice's view against its timing with and
without derates). The clock tree path from ``core_clk`` reads as follows at
zero input slew:

.. list-table::
   :header-rows: 1

   * - Corner
     - Min clock tree path
     - Max clock tree path
     - Session slack (setup, hold)
   * - SS
     - 653.8 ps
     - 797.0 ps
     - +2.8 ps, +8.5 ps
   * - FF
     - 403.2 ps
     - 492.5 ps
     - +154.3 ps, -9.2 ps
   * - TT
     - 493.9 ps
     - 603.2 ps
     - +93.5 ps, -3.4 ps

The hold miss at FF is on paths from ``ingress_data``, which arrive with a
sharp edge once the drivers are left out, and the one at TT was not traced.
With the drivers, the final stage read hold at +0.5 ps. Every port is in each file, and every
port that the constraints time has an arc.

Hand-off constraints
--------------------

The committed constraints count port budgets from the clock arrival at a
register of the block, through ``/opt/signoff/sdc.tcl``, which an integrator
cannot source. Each hand-off file has every budget as a plain number from
the clock edge at the block's pin, and its header names the register and
its arrivals. Because those arrivals differ by corner, each mode has a file
for each corner. Three things go into the numbers besides the arrival:

- An output delay takes the common clock path credit of its worst path,
  which the reference register gave it.
- The AXI4-Lite budgets are on ``cfg_clk``, which is generated inside the
  block. The timer adds its insertion delay (596.9 to 685.5 ps at SS) to a
  plain budget and takes back its spread as credit, so the number leaves
  that out.
- ``set_driving_cell`` loses its library name, which differs by corner.

A second session reads each plain file and compares every port's setup and
hold slack with the committed constraints. It fails where a port gains
slack or a met port fails. The first two points were found that way, on the slice's database and on
the top's previous final database of 23:11:

.. list-table::
   :header-rows: 1

   * - File
     - Resolved from the arrival alone
     - With the point above
   * - ``nba_slice_func_slow``
     - 672 of 2090 slacks differ, 671 of them at outputs, up to 36.5 ps
     - all equal
   * - ``nba_top_func_slow``, output credit already in
     - 149 of 3416 slacks differ, all on ``cfg_clk``, up to 685.7 ps
     - all equal

The final files compare as follows:

.. list-table::
   :header-rows: 1

   * - Files
     - Slacks compared
     - Slacks lost
     - Least slack among them
   * - ``nba_slice_*``, six files
     - 2090 each
     - none
     -
   * - ``nba_top_func_slow``
     - 3416
     - 137, by up to 23.2 ps
     - 41.5 ps
   * - ``nba_top_shift_slow``
     - 3416
     - 137, by up to 23.2 ps
     - 80.9 ps
   * - ``nba_top_func_fast``
     - 3416
     - 24, by up to 13.8 ps
     - 47.8 ps
   * - ``nba_top_shift_fast``
     - 3416
     - 92, by up to 25.2 ps
     - 50.0 ps
   * - ``nba_top_func_typical``
     - 3416
     - 1, by 25.3 ps
     - 64.8 ps
   * - ``nba_top_shift_typical``
     - 3416
     - 87, by up to 22.3 ps
     - 60.2 ps

No slack is gained in any file and no met port fails. All losses are at
outputs, all but four on ``egress_data``. Such an output is reached by paths that share more of the tree with the
reference register than its worst path does, and a plain number carries one
path's credit only, so the loss is on the safe side.

View check
----------

``tests/cases/view_check/nba_view_check.v`` has exactly the ports of
``nba_top`` and puts a register of the kit outside the block on 18 of them,
at least one input and one output of each port group
(``tests/cases/view_check/ports.tsv``). Each corner is timed twice with the
corner's hand-off constraints for the functional mode:

- Flat, over the top's and the slice's netlists with the top's SPEF and
  each slice copy's own.
- With the views, as an integrator would: the top's LEF is placed in a die
  of 995.76 x 464.94 um with the kit's cells, the registers are placed
  beside their pins and legalized (none moved more than 0.4 um), and the
  top's Liberty stands for the block.

In the second timing ``cfg_clk`` becomes a virtual clock of the same edges,
and the four exceptions that name pins inside the block are left out. The
outside registers take ``core_clk`` straight from the pin, so every slack
carries the block's insertion delay as skew, which is why the inputs show
large hold misses and the outputs setup misses in both timings. Only the
gap between the two timings is judged.

The tolerance is 5 ps (``VIEW_CHECK_TOLERANCE``). The view holds each
boundary arc as a table over slew and load and interpolates, where flat
timing computes the outside register's own slew and the block's wires, so
a gap of a few ps is expected. A view error within 5 ps stays inside the
8 ps hold and 20 ps setup uncertainty that the chip carries.

Gaps are the view's slack less the flat slack, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Check
     - SS flat
     - SS view
     - SS gap
     - FF flat
     - FF view
     - FF gap
   * - row
     - ``row_valid[0]``
     - setup
     - 1004.50
     - 1004.65
     - +0.15
     - 928.40
     - 928.54
     - +0.14
   * - row
     - ``row_valid[0]``
     - hold
     - -524.12
     - -524.43
     - -0.31
     - -372.89
     - -373.15
     - -0.26
   * - row
     - ``row_data[5]``
     - setup
     - 1018.16
     - 1018.28
     - +0.12
     - 934.64
     - 934.76
     - +0.12
   * - row
     - ``row_data[5]``
     - hold
     - -547.26
     - -547.55
     - -0.29
     - -379.64
     - -379.88
     - -0.24
   * - row
     - ``row_credit[0]``
     - setup
     - -312.62
     - -314.59
     - -1.97
     - 85.93
     - 84.77
     - -1.16
   * - row
     - ``row_credit[0]``
     - hold
     - 803.90
     - 803.86
     - -0.04
     - 481.16
     - 481.15
     - -0.01
   * - row
     - ``row_open[7]``
     - setup
     - -310.04
     - -311.91
     - -1.87
     - 81.60
     - 80.45
     - -1.15
   * - row
     - ``row_open[7]``
     - hold
     - 797.60
     - 797.61
     - +0.01
     - 483.92
     - 483.79
     - -0.13
   * - ingress
     - ``ingress_valid``
     - setup
     - 1000.66
     - 1000.72
     - +0.06
     - 903.57
     - 903.67
     - +0.10
   * - ingress
     - ``ingress_valid``
     - hold
     - -573.37
     - -573.60
     - -0.23
     - -370.03
     - -370.31
     - -0.28
   * - ingress
     - ``ingress_data[0]``
     - setup
     - 1008.45
     - 1008.59
     - +0.14
     - 907.05
     - 907.23
     - +0.18
   * - ingress
     - ``ingress_data[0]``
     - hold
     - -543.52
     - -543.77
     - -0.25
     - -357.68
     - -357.98
     - -0.30
   * - ingress
     - ``ingress_ready``
     - setup
     - -377.69
     - -379.12
     - -1.43
     - 27.45
     - 26.38
     - -1.07
   * - ingress
     - ``ingress_ready``
     - hold
     - 819.88
     - 820.03
     - +0.15
     - 505.45
     - 505.69
     - +0.24
   * - egress
     - ``egress_ready``
     - setup
     - 973.11
     - 973.20
     - +0.09
     - 879.06
     - 879.18
     - +0.12
   * - egress
     - ``egress_ready``
     - hold
     - -544.88
     - -545.12
     - -0.24
     - -355.81
     - -356.07
     - -0.26
   * - egress
     - ``egress_valid``
     - setup
     - -402.58
     - -404.17
     - -1.59
     - 26.46
     - 25.49
     - -0.97
   * - egress
     - ``egress_valid``
     - hold
     - 804.13
     - 804.25
     - +0.12
     - 486.29
     - 486.52
     - +0.23
   * - egress
     - ``egress_data[0]``
     - setup
     - -390.87
     - -392.45
     - -1.58
     - 34.93
     - 33.88
     - -1.05
   * - egress
     - ``egress_data[0]``
     - hold
     - 783.65
     - 783.80
     - +0.15
     - 468.74
     - 469.01
     - +0.27
   * - axil
     - ``axil_awvalid``
     - setup
     - 782.70
     - 782.83
     - +0.13
     - 833.66
     - 833.84
     - +0.18
   * - axil
     - ``axil_awvalid``
     - hold
     - -565.97
     - -566.24
     - -0.27
     - -374.32
     - -374.64
     - -0.32
   * - axil
     - ``axil_wdata[0]``
     - setup
     - 986.34
     - 986.47
     - +0.13
     - 919.65
     - 919.84
     - +0.19
   * - axil
     - ``axil_wdata[0]``
     - hold
     - -539.51
     - -539.79
     - -0.28
     - -370.74
     - -371.06
     - -0.32
   * - axil
     - ``axil_rdata[0]``
     - setup
     - -395.76
     - -397.13
     - -1.37
     - 61.16
     - 60.17
     - -0.99
   * - axil
     - ``axil_rdata[0]``
     - hold
     - 840.64
     - 840.78
     - +0.14
     - 495.57
     - 495.84
     - +0.27
   * - axil
     - ``axil_bvalid``
     - setup
     - -386.38
     - -387.85
     - -1.47
     - 60.82
     - 59.73
     - -1.09
   * - axil
     - ``axil_bvalid``
     - hold
     - 840.92
     - 841.10
     - +0.18
     - 490.07
     - 490.36
     - +0.29
   * - cfg_phase
     - ``cfg_phase``
     - setup
     - -321.71
     - -323.27
     - -1.56
     - 87.80
     - 86.69
     - -1.11
   * - cfg_phase
     - ``cfg_phase``
     - hold
     - 806.00
     - 806.26
     - +0.26
     - 479.25
     - 479.53
     - +0.28
   * - test
     - ``scan_in[0]``
     - hold
     - -501.63
     - -501.90
     - -0.27
     - -347.58
     - -347.91
     - -0.33
   * - test
     - ``scan_out[0]``
     - setup
     - -733.88
     - -736.22
     - -2.34
     - -140.38
     - -141.60
     - -1.22
   * - test
     - ``scan_out[0]``
     - hold
     - 1145.77
     - 1145.35
     - -0.42
     - 668.43
     - 667.91
     - -0.52
   * - reset
     - ``core_rst_n``
     - setup
     - 1149.17
     - 1149.31
     - +0.14
     - 986.35
     - 986.54
     - +0.19
   * - reset
     - ``core_rst_n``
     - hold
     - -653.40
     - -653.68
     - -0.28
     - -415.43
     - -415.76
     - -0.33

.. code-block:: text

   gate: view_check_slow passed, 0 of 35 figures off flat timing by over 5 ps, largest gap 2.34 ps
   gate: view_check_fast passed, 0 of 35 figures off flat timing by over 5 ps, largest gap 1.22 ps

The outputs' setup gaps are all negative, by 1.0 to 2.3 ps, so the view is
slightly pessimistic there. ``scan_in`` has a hold check only, because the
functional constraints set setup from it false and the view has no setup
arc for it.

Bad view
--------

``make test-view-check`` copies the slow view through
``tests/cases/view_check/bad_view.sed``, which takes 100 ps off every
figure between 100 and 999 ps in ``egress_valid``'s pin group. The early
clock-to-output lies in that range, and part of the late one's table lies
above it, so at the outside register's load the hold check moves by about
95 ps and the setup check by 36 ps. The check fails on that port:

.. code-block:: text

   egress     egress_valid     setup     -402.58    -366.41   +36.17 miss  u_top/u_collector...stored_need$_DFF_P_/QN
   egress     egress_valid     hold       804.13     709.25   -94.88 miss  u_top/u_collector...taken$_DFF_P_/QN
   Error: view_check.tcl, 316 gate: view_check_slow failed, 2 of 35 figures off flat timing by over 5 ps, largest gap 94.88 ps
   test-view-check: the check failed at egress_valid on the bad view as expected

Not checked
-----------

- The typical views and the shift mode are not timed against flat timing.
- Nothing is routed to the top's pins, so pin access through the open
  bands is not proved.
- The legalizer keeps cells out of the block's whole bounding box, since
  the kit has no OVERLAP layer to give the outline, and of registers locked
  inside the notch the placement check reported one as overlapping the
  block. The registers at the notch therefore stand in its mouth, below the
  bounding box. Logic that fills the notch needs fixed positions and a
  waiver of that check, or a placer that reads the outline.
- The GDS copies are not compared with the LEF, since LVS from LEF views
  gives false opens.
- The slice's own views are checked only through the top's flat timing,
  on the row ports.
- The slice's database predates the later change to
  ``tools/layout_hooks.tcl``, which every slice stage's signature holds, so
  a plain ``make views`` would rebuild the slice first. The run took the
  slice's database and views and the top's final stage as current.

Release 1.0
-----------

``make views view-check test-view-check THREADS=4`` ran again in the clone
of run release-1.0, on its databases with the tree builder's clock tree.
Every view was written, the check passed with a largest gap of 2.34 ps at
SS and 1.32 ps at FF over the same 35 figures, and the bad view failed at
``egress_valid`` as before. The top's Liberty there gives the ``core_clk``
tree as 545.1 to 683.6 ps at SS and 327.1 to 432.7 ps at FF.
