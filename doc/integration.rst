Salak-NBA integration notes
===========================

Salak-NBA is delivered as one hard block, ``nba_top``, for one channel of the
logic base die. It contains eight placed copies of the hardened slice
``nba_slice`` and runs from a single clock, ``core_clk``, at 1.45 GHz. The port
behaviour is specified in the interface specification (doc/interface.rst), and
the floorplan and budgets in the plan (doc/plan.rst).

Outline
-------

The block is a rectangle of 935.28 x 404.46 um with a notch of
233.712 x 67.5 um in the middle of its south edge, from x = 350.784 um to
x = 584.496 um. The notch is left for the channel's interface logic, which you
place there. No rows, cells or wires of the block reach into it, and it is
open on every layer of the LEF view.

The ratio is 2.31:1, against the 5:2 or so that was asked for. The height is set by
the slices, not by the width: it is six fifths of the slice height, the strip
band above the notch and the row buffer band, so that the notch takes a
sixth of it (plan, Top outline, slice row and notch). The eight slices
(104.112 x 286.740 um) stand in one row at y = 112.86 um with a pitch of
115.776 um, the first at x = 10.368 um. Slices at odd positions are mirrored
and sit 24 nm east of their pitch, so the channels between slices are
11.640 and 11.688 um. The top's logic fills the strip below the slices and
around the notch.

The kit's technology LEF has no overlap layer, so the LEF view's size is the
bounding rectangle, notch included. Tell your placer that the notch is free.

Pins
----

Every signal pin is 84 nm long. Pins on the outer edges touch the edge. Pins
on the notch walls and ceiling keep 4 um from the notch corners and stand
0.096 um back from the notch edge, because the router counts the notch as an
obstruction.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - Row bursts (``row_valid``, ``row_last``, ``row_data``,
       ``row_credit``, ``row_open``)
     - north, each pin straight above the slice pin that it serves
     - M5
   * - Ingress (``ingress_*``)
     - notch west wall
     - M4
   * - Egress (``egress_*``)
     - notch east wall
     - M4
   * - ``core_clk``
     - notch ceiling, middle
     - M5
   * - AXI4-Lite write channels (``axil_aw*``, ``axil_w*``, ``axil_b*``)
     - notch ceiling, west of ``core_clk``
     - M5
   * - AXI4-Lite read channels (``axil_ar*``, ``axil_r*``), ``axil_irq`` and
       ``cfg_phase``
     - notch ceiling, east of ``core_clk``
     - M5
   * - ``core_rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, between y = 20 um and 92.86 um
     - M4
   * - ``VDD``, ``VSS``
     - straps over the whole outline except the notch
     - M9

``axil_awaddr[1:0]``, ``axil_araddr[1:0]``, ``axil_wdata[31:8]`` and
``axil_wstrb[3:1]`` are not read, because every register is a 32-bit word and
every writable field lies in byte 0. ``axil_rresp`` is always OKAY.

Views
-----

``make views`` writes every hand-off view of both levels into
``build/views/``. The slice's views are used to build the top, and the top's
views are the ones you integrate.

.. list-table::
   :header-rows: 1

   * - View
     - ``nba_slice``
     - ``nba_top``
   * - GDS
     - slice layout
     - full layout, with the eight slices merged
   * - LEF
     - abstract with signal pins on the north and south edges (M5), supply
       pins on M6
     - abstract with the notch open on every layer, signal pins on M4 and
       M5, supply pins on M9
   * - Liberty
     - one file for each corner: SS (0.63 V, 100 C), FF (0.77 V, 0 C) and
       typical (0.70 V, 25 C)
     - one file for each corner: SS, FF and typical
   * - Netlist
     - Verilog, scan stitched
     - Verilog, scan stitched, slices as instances of ``nba_slice``
   * - SPEF
     - one file for each corner, from the routed slice
     - one file for each corner, from the routed top, slices excluded
   * - SDC
     - one file for each mode (``func``, ``shift``) and corner
     - one file for each mode (``func``, ``shift``) and corner

The kit's extraction rules hold a single process corner, so the SPEF files of
the three corners carry the same parasitics. The hand-off SDC has every number
resolved and sources no helper file. Its port delays count from the clock edge
at the block's ``core_clk`` pin, and its header lists the clock arrival inside
the block that each budget includes. That arrival differs by corner, so
there is one file for each mode and corner. A plain number cannot carry the
clock-path credit of every path, so some ports read up to 17.9 ps less
slack in these files than in the block's own constraints (45.2 ps is the
least left). The Liberty views leave out the reset synchronizers' maximum
delay and hold exceptions, which name pins inside the block: apply them
again on ``core_rst_n`` and ``cfg_rst_n`` in your constraints.

The block's own constraints drive every input with a ``BUFx2_ASAP7_75t_L``
and load every output with 4 fF. The Liberty views are written without those
drivers, so that your own drivers enter the arcs.

Timing
------

Setup is timed at SS, and hold at SS and FF, with 20 ps of setup and 8 ps of
hold uncertainty and a 5% derate on cell and net delays. The SRAM macros have
a typical-only timing model, so each timing figure through a macro, and each
Liberty arc that includes one, is an estimate.

Clocks
------

Drive ``core_clk`` at 689.6 ps. In shift mode the tester drives the same pin as
``scan_clk`` at 10 ns. No other clock enters the block. The top's Liberty view
gives the clock latency from the ``core_clk`` pin, which your tree must balance
against. In the views of release 1.2 the tree reaches the top's sinks
571.5 to 673.0 ps after the pin at SS, 432.0 to 517.6 ps at typical and
352.3 to 429.9 ps at FF (zero input slew, rising edge).

The register block runs on ``cfg_clk``, which the block makes by passing every
second ``core_clk`` pulse through a clock gate. The AXI4-Lite port is timed
against ``cfg_clk``. Output ``cfg_phase`` is high in the ``core_clk`` cycle
that ends on a ``cfg_clk`` rising edge. Clock your AXI4-Lite master with
``core_clk`` and let it sample and drive the port only at the edges where
``cfg_phase`` was high in the cycle before. Every other path between your
logic and the block is a single ``core_clk`` cycle.

The block's constraints give these external delays in func mode. They count
from the mean clock arrival at the top's own registers, and the hand-off SDC
turns them into numbers from the pin's edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
   * - Row burst inputs
     - ``core_clk``
     - 310 ps
   * - Row burst outputs (``row_credit``, ``row_open``)
     - ``core_clk``
     - 344.8 ps (50%)
   * - Ingress, egress
     - ``core_clk``
     - 275 ps both ways
   * - AXI4-Lite, ``axil_irq``
     - ``cfg_clk``
     - 620 ps both ways
   * - ``cfg_phase``
     - ``core_clk``
     - 344.8 ps (50%)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 344.8 ps (50%), hold only at ``scan_in`` and ``scan_out``
   * - ``core_rst_n``, ``cfg_rst_n``
     - none (asynchronous)
     - at most 689.6 ps from the pin to the first synchronizer stage,
       without a hold check

In shift mode every port has 50% of the 10 ns period outside the block.

Resets
------

``core_rst_n`` resets the core domain (slices, ring, ingress, distribution,
collector and egress) and ``cfg_rst_n`` resets the register block. Both are
active low and may change at any time, because each passes a two-flop
synchronizer on ``core_clk``. The top's core logic is in reset from the second
edge after its pin falls until the second edge after the pin rises. The ring
stops follow one cycle later and the slices two cycles later. Keep
``core_clk`` running while a reset is asserted, because the registers past the
synchronizers reset on a clock edge. A ``core_rst_n`` pulse shorter than one
``core_clk`` period, or a ``cfg_rst_n`` pulse shorter than two, can be missed.

At power-up, assert both resets together with ``core_clk`` running. The
``cfg_clk`` divider phase is cleared only while both are asserted, and the clock
gates stay open, so all registers see a reset edge. You can then release the
two resets in either order.

After that, either reset may be asserted alone in mid-traffic. Observe the
following when a reset ends:

* After a cfg reset, START is refused with SLVERR for the first 8 ``cfg_clk``
  cycles. A write whose BVALID had not risen before the reset must be repeated,
  and a repeated START is refused while the operation that it started runs.
* After a core reset, ``row_open`` stays low for 16 more cycles, and the host
  must start a new ingress packet with a header.
* While the core domain is in reset, START is refused with SLVERR, and a running
  operation ends with ``ERROR.ABORT`` set. A START that takes effect as the core
  domain enters reset is answered with OKAY, but nothing of it runs and
  ``ERROR.ABORT`` is set for it.

The interface specification (Resets) gives the full effect of a reset of
either domain alone.

Row bursts from the bank
------------------------

Each slice has a row-burst port (``row_valid[k]``, ``row_last[k]``,
``row_data[128k+127:128k]``, ``row_credit[k]``, ``row_open[k]``) and no ready.
The slice grants a credit only for a beat that it has room for, and your bank
logic must keep to these rules so that no beat is lost:

* Send a beat only against a credit. Each ``row_credit`` pulse allows one beat.
* Deliver the beat within 10 cycles of its credit. Any delay from 1 to 10
  cycles keeps the port at one beat a cycle.
* Send rows of 64 beats with ``row_last`` high on the 64th beat only.
* When ``row_open`` falls, drop the rest of any partial row, void the unused
  credits and launch no further beat. Beats that you launched before the fall
  must arrive within 10 cycles of it.
* When ``row_open`` rises again, count credits from zero and start with the
  first beat of a row.

A beat without a credit, or a misplaced or missing ``row_last``, is a row
protocol error. The slice drops the beat, pulses ``sts_row_error`` and sets
``ERROR.ROW_PROTOCOL``. Credits are granted only during a projection or score
operation of which the slice is a member, and at most ``64 * OP_ROWS`` in one
operation.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, both pinned on M9.
The top's M8 and M9 mesh covers the whole outline except the notch and feeds
the slices' M6 supply pins through M7.

Place the power bumps on M9 under 16 um pads. Each rail has a bump every 50 um
in x and y, and the VSS bumps sit 25 um off the VDD bumps in both directions.
Three M8 and three M9 straps of each rail, 5.4 um apart, pass under every pad,
and no pad reaches past the die edge or into the notch. The IR-drop analysis
feeds each bump at the nine crossings of its straps under the pad. These feed
points are listed in ``signoff/nba_top_bumps.toml``, which
``flow/top/bumps.tcl`` writes in the power grid stage (``make grid-top``).

The static IR-drop limit is 3% of the supply per rail (18.9 mV at 0.63 V). It
is split between the levels, because their drops add: 2% (12.6 mV) in the
top's mesh and 1% (6.3 mV) inside each slice. The drop is counted from the
bumps, so the drop in the bumps and the package is not part of this budget.
The analysis assumes 3.0 mW for each 64x256 macro and 1.5 mW for each other
macro.

Scan
----

The block has eight scan chains. Chain ``k`` enters at ``scan_in[k]``, passes
the top's segment ``k`` and slice ``k``, and leaves at ``scan_out[k]``, all on
the west edge. To shift, set ``test_mode`` and ``scan_en`` high and clock
``core_clk`` at 10 ns. All clock gates then pass the clock, and ``cfg_clk``
follows ``scan_clk``. The SRAMs and the first stage of each reset synchronizer
are not on a chain. Lockup latches sit where a chain enters a slice and
between core and cfg registers. The stitched netlist gives the order of the
cells on each chain. In functional use, tie ``test_mode`` and ``scan_en`` low.

What was not checked
--------------------

- DRC covers only the windows that the sign-off command draws, not the whole
  die. At the top one draw is 771 of the die's 3,854 windows, and at the
  slice 64 of its 319 windows. At the top, markers in the 16 rules that
  stock blocks break too are not judged.
- Every figure through an SRAM rests on the kit's typical-only macro model
  and is an estimate, in every corner's Liberty view as well.
- ``make view-check`` places the top's views in a larger die and compares
  them with flat timing at 35 figures over 18 ports: within 4.48 ps at SS
  and 3.42 ps at FF in release 1.2, against 5 ps allowed
  (``runs/views-check.rst``, ``runs/release-1.2.rst``). The
  typical views, shift mode, pin access and the GDS against the LEF were
  not compared. Registers meant for the notch must be placed by hand,
  because the placer counts the block's whole bounding box as occupied.

Status
------

The sign-off status of both levels, and any figure that is still pending, is
given in the README.
