Salak-NBA integration notes
===========================

Salak-NBA is delivered as one hard block, ``nba_top``, for one channel of the
logic base die. It contains eight placed copies of the hardened slice
``nba_slice`` and runs from a single clock, ``core_clk``, at 1.45 GHz. The block
is a 5:2 rectangle of about 935.3 by 374.1 um with a notch of about 233.8 by
62.4 um in the middle of its south edge. The notch is left for the channel's
interface logic, which you place there. The port behaviour is specified in the
interface specification (doc/interface.rst), and the floorplan and budgets in
the plan (doc/plan.rst).

Views
-----

The Makefile builds all views from a clean checkout. The slice views are used
to build the top, and the top views are the ones you integrate.

.. list-table::
   :header-rows: 1

   * - View
     - ``nba_slice``
     - ``nba_top``
   * - GDS
     - slice layout
     - full layout, with the eight slices merged
   * - LEF
     - abstract with signal pins on the north and south edges, supply pins
       on M6
     - abstract of the block with the notch cut out, supply pins on M9
   * - Liberty
     - one file per corner, SS (0.63 V, 100 C) and FF (0.77 V, 25 C)
     - one file per corner, SS and FF
   * - Netlist
     - Verilog, scan stitched
     - Verilog, scan stitched, slices as instances of ``nba_slice``
   * - SPEF
     - extracted from the routed slice
     - extracted from the routed top, slices excluded
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

Setup is closed at SS and hold at SS and FF, with 20 ps of setup and 8 ps of
hold uncertainty. The SRAM macros have a typical-only timing model, so each
timing figure through a macro, and the Liberty arcs that include one, is an
estimate.

Clocks
------

Drive ``core_clk`` at 689.6 ps. In shift mode the tester drives the same pin as
``scan_clk`` at 10 ns. No other clock enters the block. The ``core_clk`` pin sits
at the centre of the notch ceiling, and the top's Liberty view gives the clock
latency from that pin, which your tree must balance against.

The register block runs on ``cfg_clk``, which the block makes by passing every
second ``core_clk`` pulse through a clock gate. The AXI4-Lite port is timed
against ``cfg_clk`` with 620 ps of external delay both ways. Output
``cfg_phase`` is high in the ``core_clk`` cycle that ends on a ``cfg_clk``
rising edge. Clock your AXI4-Lite master with ``core_clk`` and let it sample
and drive the port only at the edges where ``cfg_phase`` was high in the cycle
before. Every other path between your logic and the block is a single
``core_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - External delay
   * - Row bursts
     - north edge, each slice's pins directly above that slice
     - inputs 310 ps, outputs 344.8 ps (50%)
   * - Ingress
     - notch west wall
     - 275 ps both ways
   * - Egress
     - notch east wall
     - 275 ps both ways
   * - AXI4-Lite
     - notch ceiling
     - 620 ps both ways, against ``cfg_clk``
   * - ``cfg_phase``
     - notch ceiling, centre
     - 344.8 ps (50%)
   * - Resets and test
     - west edge
     - 50% of the mode's period

Resets
------

``core_rst_n`` resets the core domain (slices, ring, ingress, distribution,
collector and egress) and ``cfg_rst_n`` resets the register block. Both are
active low and may change at any time, because each passes a two-flop
synchronizer on ``core_clk``. A domain is in reset from the second edge after
its pin falls until the second edge after the pin rises. Keep ``core_clk``
running while a reset is asserted, because the registers past the
synchronizers reset on a clock edge. A pulse shorter than one ``core_clk``
period can be missed.

At power-up, assert both resets together with ``core_clk`` running. The
``cfg_clk`` divider phase is cleared only while both are asserted, and the clock
gates stay open, so all registers see a reset edge. You can then release the
two resets in either order.

After that, either reset may be asserted alone in mid-traffic. Observe the
following when a reset ends:

* After a cfg reset, START is refused with SLVERR for the first 8 ``cfg_clk``
  cycles, and an AXI4-Lite transfer that was in progress is lost and must be
  repeated.
* After a core reset, ``row_open`` stays low for 16 more cycles, and the host
  must start a new ingress packet with a header.
* While the core domain is in reset, START is refused with SLVERR, and a running
  operation ends with ``ERROR.ABORT`` set.

The interface specification gives the full effect of a reset of either domain
alone.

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
``ERROR.ROW_PROTOCOL``. Credits are
granted only during a projection or score operation of which the slice is a
member, and at most ``64 * OP_ROWS`` in one operation.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. The top's M8 and M9
mesh covers the whole outline except the notch and feeds the slices' M6 pins.
Place the power bumps on M9 under 16 um pads, with each rail on a 50 um grid and
the VDD grid offset from the VSS grid by 25 um.

The static IR-drop limit is 3% of the supply per rail (18.9 mV at 0.63 V),
counted from the bumps. It is split between the levels, because their drops
add: 2% (12.6 mV) in the top's mesh and 1% (6.3 mV) inside each slice. The
drop in the package and bumps is outside this budget. The analysis assumes
3.0 mW for each 64x256 macro and 1.5 mW for each other macro.

Scan
----

The block has eight scan chains. Chain ``k`` enters at ``scan_in[k]``, passes
the top's segment ``k`` and slice ``k``, and leaves at ``scan_out[k]``, all on the
west edge. To shift, set ``test_mode`` and ``scan_en`` high and clock
``core_clk`` at 10 ns. All clock gates then pass the clock, and ``cfg_clk``
follows ``scan_clk``. The SRAMs and the first stage of each reset synchronizer
are not on a chain. Lockup latches sit where a chain enters a slice and between
core and cfg registers. The stitched netlist gives the order of the cells on each chain. In functional
use, tie ``test_mode`` and ``scan_en`` low.

Status
------

The sign-off status of both levels, and any figure that is still pending, is
given in the README.
