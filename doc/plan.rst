Salak-NBA plan
==============

Salak-NBA is the near-bank attention unit for one channel of a processing-in-HBM
logic base die. It runs at 1.45 GHz on ASAP7 and contains eight identical
bank-group slices (``nba_slice``, hardened once and placed eight times) and a
common top (``nba_top``), about 322,000 cells and 80 SRAM macros as placed. Each
slice sits under one bank group, takes 1 KB DRAM rows from the bank TSVs as
128-bit bursts and computes INT8 dot products of those rows against resident
tokens. The top passes K vectors between the slices on a ring, distributes
tokens and host-computed softmax scores from the ingress, collects results onto
the egress and holds the AXI4-Lite register block.

The data flow follows HAIMA: A Hybrid SRAM and DRAM Accelerator-in-Memory
Architecture for Transformer (sections III and IV), with one change. The
reference sends the partial sums of the value projection to the host for
summation (section III.B). In Salak-NBA they stay on die and are added in the
slice's value-result memory.

The behaviour at the ports and registers, and the exact result of each
operation, is specified in the interface specification (doc/interface.rst).

Operations and data flow
------------------------

The register block starts one operation at a time on a set of member slices.

.. list-table::
   :header-rows: 1

   * - Operation
     - Operand A
     - Operand B
     - Unit
     - Result
   * - Projection (Q, K)
     - weight row from the bank, broadcast to both engines
     - token from the engine's token memory
     - dot-product engines
     - one 32-bit sum per row and token
   * - Score (Q K^T)
     - K chunk from the ring, used by both engines
     - query chunk of the same head from the engine's token memory
     - dot-product engines
     - one 16-bit score per chunk and engine
   * - Value projection (X W^V)
     - token, four INT8 a cycle
     - value-weight tile, eight INT8 weights a word
     - systolic array
     - two 32-bit sums added into a value-result word
   * - Score times value (S V)
     - softmax scores from the score tile
     - value-weight tile
     - systolic array
     - two 32-bit sums added into a value-result word

A 1 KB vector is 32 chunks of 256 bits (32 INT8 elements). In projection an
engine dots a row with a token over 32 cycles, and its accumulator clears at the
first chunk. In score mode a chunk is one head of 32 dimensions, so each chunk
gives a complete score and the accumulator clears in each cycle.

In projection the row stager receives one 128-bit beat a cycle, so a row takes
64 cycles. The row is written into the staging memories of both engines, and each
engine holds two tokens, so each engine also spends 64 cycles on a row. The bank
port and both engines are busy all the time.

In score mode each member slice injects its K rows into the ring, and each
chunk visits all eight stops once before it is removed at its source. Each stop
sees one chunk a cycle and both of its engines use it in that cycle. The scores
leave as 16-bit values and the collector packs them onto the egress.

The systolic array keeps its two running sums in its registers for a whole
reduction of 1024 inputs (256 cycles). Weights stream from one value-weight
macro at one word a cycle while the other macro can be loaded. The value-result
macro is read once at the start and written once at the end of each reduction,
so it never needs two accesses in one cycle.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Row stager
     - ``nba_row_stager``
     - registers row bursts at the north edge, holds them in a 16-entry beat
       FIFO, packs two beats into a 256-bit word, writes the staging memories,
       grants credits and drives ``row_open``, hands K rows to the ring port
   * - Dot-product engine (``ENGINES`` copies)
     - ``nba_dot_engine``
     - 32 INT8 multipliers, adder tree, 32-bit accumulator with clear
   * - Systolic array
     - ``nba_systolic``, ``nba_pe``
     - 4x2 INT8 array with 32-bit sums, output-stationary over one reduction
   * - Sequencer
     - ``nba_sequencer``
     - operation control, staging-half allocation, memory port priority, load
       port, 16-entry result FIFO and result port, status

The sizing parameter is ``ENGINES`` in ``nba_pkg``, planned 2 and accepted from 1
to 3. Each engine brings two weight macros and one token macro. With
``ENGINES = 3`` a block makes 384 bits of scores a cycle against a 256-bit
egress, so the throughput target holds only for 1 or 2 engines. If the first
synthesis calls for 3, the plan is reviewed again before the change.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per slice
     - Words x bits
     - Content
   * - Weight staging
     - ``fakeram7_64x256``
     - 2 per engine (4)
     - 64 x 256
     - ping-pong pair of halves, two 1 KB rows a half
   * - Token
     - ``fakeram7_64x256``
     - 1 per engine (2)
     - 64 x 256
     - two tokens or queries
   * - Value-weight tile
     - ``fakeram_256x64``
     - 2
     - 256 x 64
     - one 4x2 weight load a word
   * - Score tile
     - ``fakeram7_256x32``
     - 1
     - 256 x 32
     - four INT8 softmax scores a word
   * - Value result
     - ``fakeram7_128x64``
     - 1
     - 128 x 64
     - two 32-bit partial sums a word

Each macro is single-ported without a write mask. It is instantiated only
through its wrapper (``nba_sram_64x256``, ``nba_sram_256x64``,
``nba_sram_256x32`` and ``nba_sram_128x64``), and the project keeps
behavioural models in ``rtl/macros`` because the kit has only black boxes for the
64x256 and 128x64 macros. The stager writes only a half that no consumer holds,
so its writes do not meet a read. Any other meeting on one macro is resolved by
the sequencer with the fixed priority that the interface specification states.

Engine pipeline
~~~~~~~~~~~~~~~

Each stage takes one cycle. Stage E0 is the cycle in which the sequencer presents
the read address.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E1
     - SRAM access, data captured in a 256-bit read register beside the macro pins
   * - E2
     - partial products of 32 signed 8x8 multipliers, reduced to carry-save form
   * - E3, E4
     - adder tree of 32 products in carry-save form, then the final
       carry-propagate add
   * - E5
     - 32-bit accumulate, with clear as a select after the add
   * - E6
     - score shift and saturation, or pass, into the result register
   * - E7
     - result on the slice's ``res_`` port

Each engine has its own 32-bit lane on ``res_data``, so engines that finish in
the same cycle do not queue. The read register sits at the macro pins, and the
fan-out of the 256 bits to the 32 multipliers happens in E2. The accumulator has
a separate stage with a prefix adder and needs no SLVT cells.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ring stop (8 copies)
     - ``nba_ring_stop``
     - hop register (256 data bits and a tag), injection mux, removal at the
       source, turn logic, taps to its slice
   * - Ingress
     - ``nba_ingress``
     - 256-bit valid/ready input with a skid buffer, header decode
   * - Distribution
     - ``nba_dist``
     - pipelined east and west along the strip to each slice's ``ld_`` port
   * - Collector
     - ``nba_collector``
     - takes each slice's ``res_`` port, packs result groups, round robin by
       whole groups onto the egress, raises ``ring_hold``
   * - Register block
     - ``nba_axil_regs``
     - AXI4-Lite slave on ``cfg_clk``, control, status, error flags, counters,
       interrupt
   * - Slice port stage (8 copies)
     - ``nba_slice_port``
     - registers ``core_rst_n``, ``ctl_*`` and ``sts_*`` directly below its
       slice, with the same depth for every slice
   * - Clock and reset
     - ``nba_clock_reset``
     - ``cfg_clk`` clock gate and divider phase, reset synchronizers
       (``nba_sync``), test overrides

The slices are instantiated as ``u_slice_0`` to ``u_slice_7`` without a parameter
override, and ``slice_id`` is tied at the top. The ring order by position (0 is
the west slice) is 0, 2, 4, 6, 7, 5, 3, 1 and back to 0. Folding the ring this way
keeps each hop within two slice pitches. Each hop is one cycle from a stop's
register to the next stop's register. The hops run east and west in the strip
below the slices on M4 and M6 with repeaters. They do not run over the slices,
because M7 is the only top layer above a slice and it is vertical on ASAP7.

Floorplan
---------

The outline is a rectangle of 5:2 with a notch in the middle of its south edge, a
quarter of the width by a sixth of the height, which holds the channel's
interface logic. The eight slices sit in one row along the north edge, so each
slice takes its row-burst pins straight from the edge above it. The notch lies
under slices 3 and 4.

The top's logic lives in the strip below the slices. The ingress sits at the
notch's west wall, the collector and egress at its east wall, and the register
block and clock unit at its ceiling. Each ring stop, port stage and distribution
stage is placed directly below its slice, because a wire from the notch to slice
0 or 7 is about 440 um long and takes most of a cycle. The collector stores the
result groups of slices 0 to 3 west of the notch and those of slices 4 to 7 east
of it, each half in a region low in the strip, and merges each half's selected
group there. Only the two merged words cross the band above the notch. The strip
has to be as tall as the notch plus a wiring band above it, so it is sparse.
Fill the rest with decap and a field of spare cells for metal-only changes.

Slices at odd positions are mirrored about the vertical axis (MY), so that the
ring pins and the clock pin keep the same distance to their stops. The slice's
pins and tracks must fit both orientations. For that reason the slice width, the
slice positions and the pitch are multiples of 0.432 um, the least common
multiple of the M3 pitch (36 nm), the M5 pitch (48 nm) and the site width
(54 nm). Note that a pin at ``x`` inside a slice of width ``W`` lands at
``x0 + W - x`` in a mirrored slice placed at ``x0``. The kit's M5 tracks start
12 nm from the origin, so a pin on such a track in R0 would lie 24 nm off the
top's track in MY. The slice therefore puts its signal pins on M5 tracks only,
and the top places each mirrored copy 24 nm east of its multiple of 0.432 um,
which puts every mirrored pin back on a track. The channels beside a mirrored
slice are then 11.640 and 11.688 um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top edge
     - Slice edge
   * - Row bursts (``row_*``)
     - north, each slice's pins directly above that slice
     - north
   * - Ingress (``ingress_*``)
     - notch west wall
     -
   * - Egress (``egress_*``)
     - notch east wall
     -
   * - AXI4-Lite (``axil_*``)
     - notch ceiling
     -
   * - ``core_clk``, ``cfg_phase``
     - notch ceiling, centre
     - ``core_clk`` at the centre of the south edge
   * - Resets and test (``core_rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``)
     - west
     - south, centre
   * - Load, result, ring, control and status
     -
     - south

Inside a slice (R0, north up), the row stager sits in a band along the north
edge. Below it are two columns of three 64x256 macros, one column per engine (two
weight macros and one token macro). The west column is mirrored, so that both
columns face their pins into a centre canyon that holds the read registers and
multipliers. The systolic array, its four small macros, the sequencer and the
south-edge ports fill the southern third. Macros sit flush with the slice edge,
because rows narrower than 14 um beside a macro get no tap cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``core_clk``
     - 689.6 ps
     - func
   * - ``cfg_clk``
     - ``core_clk`` through a clock gate in ``nba_clock_reset`` that passes
       every second pulse
     - 1379.2 ps
     - func
   * - ``scan_clk``
     - port ``core_clk``, driven by the tester
     - 10 ns
     - shift

There are two modes, ``func`` and ``shift``, and no clock is asynchronous.
``cfg_clk`` rises with every second rising edge of ``core_clk``, so the paths
between the two clocks are synchronous and are timed as such. The gate's enable
comes from one divider register that toggles in every ``core_clk`` cycle and is
held clear while both resets are asserted. The gate then passes every pulse, so
the cfg registers see clock edges during the power-on reset, and a reset of one
domain alone leaves the divider running. Output ``cfg_phase`` is the same enable,
so it gives the divided clock's phase at the boundary for an AXI4-Lite master on
``core_clk`` in every case.

The other clock gates (``nba_clock_gate``, an ICG cell behind a wrapper) stop
an idle engine, the systolic array or the stager. Their enables are ORed with
the domain's synchronized reset, because the registers behind them reset
synchronously and need clock edges while in reset. In shift mode ``test_mode``
and ``scan_en`` are high, every clock gate passes the clock through its test
enable, and ``cfg_clk`` equals ``scan_clk``.

Clock trees
~~~~~~~~~~~

The core clock enters at the notch ceiling. The flow builds the top's tree
with the tree builder (``flow/top/cts.tcl``), which balances the top's
registers and clock gates against the slices' clock pins, whose Liberty
views carry each slice's own latency. A tree designed from the data flow
(``flow/top/cts_designed.tcl``, ``make TOP_TREE=designed``) was built and
measured as well. It finds its pins and groups from queries of the
netlist:

.. list-table::
   :header-rows: 1

   * - Part
     - Structure
   * - Root
     - one buffer above the ``core_clk`` pin at the notch ceiling
   * - Trunk
     - along the strip at y = 88 um: one branch for each half, one for each
       pair of slices, and a tap at y = 106 um under each slice's clock
       pin, with a repeater about every 40 um
   * - Columns
     - each tap drives its slice's pin and a column head for the top's
       sinks nearest that slice (ring stop, port stage, distribution,
       collector, ingress and egress groups, register block); below the
       head one root drives the column's clock gates and one its free
       registers
   * - Local trees
     - made by the tree builder below the column roots and behind every
       clock gate, the ``cfg_clk`` gate included
   * - Balance
     - buffers hold the free registers back to the gated ones, and each
       column back to its slice's registers, which sit the slice's own
       latency (about 355 ps at SS) behind its pin

It brought the slices' register means within 4 ps of each other (21 ps
with the builder's tree) and met setup and hold at every corner of the
sign-off's timing checks, but the groups behind the deepest clock gates
sat up to 47 ps after the mean arrival, where the sign-off allows a port
register 34.5 ps (run top-closure-2). Holding every gated group back to
the latest of its column left two columns 70 ps after their slices. The
flow therefore keeps the builder's tree, and the designed tree stays open
in the README.

The trunk is repeated because its delay would otherwise be mostly wire,
which the fast corner hardly shortens. The local trees and the slice's
own tree are mostly cells, so an unrepeated trunk that was balanced at SS
left the slices about 100 ps late at FF and broke hold on the row inputs.
The top's sinks share the trunk with their slice, because the timing
derate of 5% falls on the uncommon part of a path's clock. A separate
tree for the top's sinks, balanced against the trunk by a chain of
buffers at the port, had the whole insertion uncommon and ended 25 ps
short on the same inputs. The attempts and their figures are in
``runs/top-clock-tree.rst``.

The slice's tree takes about 360 to 385 ps at SS over its 8,143 registers.
Its depth is set by the gated branches. Each engine's clock gate drives
about 1,250 registers, which need three buffer levels below the gate, and
the gate sits five levels below the root. The tree builder, held to 25 ps
of skew, pads the free registers to the same depth (nine levels of LVT
buffers at 30 to 60 ps each). A shorter tree would need smaller gated
groups, such as one gate for each half of an engine, or faster clock
buffers. Neither was tried, because either changes the frozen slice, and
the top balances against whatever latency the slice has.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously at the pins and
released through two-flop synchronizers (``nba_sync``) on ``core_clk``. Past the
synchronizers all registers reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. The divider phase is cleared only while both resets
are asserted, so a reset of either domain alone leaves ``cfg_clk`` running with
its phase unchanged.

A slice receives the synchronized ``core_rst_n`` from its port stage as a
synchronous input, and all eight slices leave reset in the same cycle. Every
ready and credit output is forced low by its domain's synchronized reset, so it
falls in the cycle in which the logic behind it enters reset. The row-burst
interface has no ready, so each slice drives ``row_open`` low while its stager
is in reset and for 16 cycles after.

The register block also receives the synchronized core reset. Each sequencer
copies its ``ctl_*`` inputs at the start of an operation, so a reset of the cfg
domain alone does not change an operation in flight. What a reset of either
domain alone does to traffic and registers is stated in the interface
specification.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Slice grid
     - M1 and M2 rails, M5 and M6 straps that reach the macros' M4 supply pins,
       supply pins on M6
   * - Top grid
     - M8 and M9 mesh over the whole outline, stacked down to the slices' M6
       pins and to the strip's rails
   * - Feed points
     - power bumps on M9 under 16 um pads, each rail on a 50 um grid, the VDD
       and VSS grids offset by 25 um
   * - Macro power
     - 3.0 mW per 64x256 macro and 1.5 mW per other macro, 24 mW per slice
   * - Static IR drop
     - 3% per rail in total, 1.0% inside a slice and 2.0% in the top

The drops of the two levels add, because the top carries the current of all
eight slices from the bumps down to their M6 pins. At the slow corner (0.63 V)
3% is 18.9 mV, of which a slice gets 6.3 mV and the top 12.6 mV. The top gets the
larger share because its mesh carries the whole block's current.

Scan
----

All registers are scan flops except the first stage of each synchronizer. The
SRAMs are not scanned. Each slice has one chain, and the top splits its
registers into eight segments, so that top chain ``k`` runs from ``scan_in[k]``
through segment ``k`` and slice ``k`` to ``scan_out[k]``. The chains shift at
10 ns. Lockup latches sit where a chain crosses from the top's clock tree into a
slice, and between core and cfg registers. ``scan_en`` gets a buffer tree.

Levels and targets
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimated cells
     - Cell ceiling
     - Routing layers
     - IR-drop share
   * - ``nba_slice``
     - 38,000
     - 76,000
     - M1 to M6
     - 1.0%
   * - ``nba_top``
     - 18,000
     - 36,000
     - M1 to M7, M8 and M9 for power
     - 2.0%

The locked targets are in ``signoff/nba_slice.limits.toml`` and
``signoff/nba_top.limits.toml``. The ceilings are twice each level's estimate,
because synthesis settings alone can move the cell count by half. Both levels
stay well under the sign-off capacity of about 110,000 cells a level. At each
level SLVT cells are at most 25% of the cells, because their leakage heats the
DRAM dies above. LVT is the main flavour, and SLVT goes only on paths that need
it.

Sizes and margins
-----------------

Figures marked *estimate* are made before the first synthesis or rest on the
typical-only SRAM model. They are replaced by measured figures as the runs come
in.

Slice outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Slice cells
     - 38,000, about 5,700 um2 after scan, clock tree and repair
     - estimate
   * - Slice macros
     - 6 x 1,556.1 + 2 x 702.2 + 351.1 + 361.2 = 11,453 um2
     - kit LEF
   * - Core needed at 63%
     - (5,700 + 11,453) / 0.63 = 27,228 um2
     - estimate
   * - Slice outline
     - 104.112 x 262 um = 27,277 um2 (62.9%)
     - estimate

The width is 241 times 0.432 um. It holds two macro columns of 33.25 um and a
canyon of 37.6 um between them for the read registers and multipliers. The
height then follows from the area (27,228 / 104.112 = 261.5 um, rounded up to
262 um). A column of three 64x256 macros is 140.4 um tall, which leaves about
122 um for the stager band and the southern third.

The first synthesis corrected these sizes. The slice came to 39,480 cells and
5,661 um2, plus 593 um2 for the scan twins, and clock tree, repair and hold
buffers added 13 to 18% more. The outline was then frozen with the RTL, and
the floorplan stage states it as fixed numbers. It was derived once from the
frozen netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after growth
     - (5,661 + 593) x 1.15 = 7,192 um2
   * - Core at 63% utilization, taps at one site in 200
     - (7,192 + 11,453) / (0.63 - 0.005) = 29,832 um2
   * - Height on the 104.112 um width
     - 286.54 um, rounded up to 531 row pairs of 0.54 um = 286.740 um
   * - Slice outline
     - 104.112 x 286.740 um = 29,853.1 um2 (1,062 rows), against the goal
       of 29,860 um2

The stage still reports the area that the netlist would ask with the same
growth, and stops if the macro stacks no longer fit the height. The routed
slice sits at about 62% utilization.

Top outline, slice row and notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's outline is frozen with the RTL too. Its numbers follow from the
slice's outline and are stated in the floorplan stage, which stops if the
slice's view differs from them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Slice pitch
     - 115.776 um (268 x 0.432 um)
   * - Channel between slices
     - 115.776 - 104.112 = 11.664 um (27 x 0.432 um), within the 12 um limit
   * - Row of slices
     - 7 x 115.776 + 104.112 = 914.544 um
   * - Die width
     - 914.544 + 2 x 10.368 = 935.28 um
   * - Die height
     - 6/5 of the strip band (45.36 um), the slice (286.740 um) and the row
       pin band (4.86 um), 404.352 um, rounded up to 749 row pairs = 404.46 um
   * - Notch
     - a quarter of the width and a sixth of the height, on the grid:
       233.712 x 67.5 um at x = 350.784 um
   * - Slices
     - x = 10.368 + 115.776 p for p = 0 to 7, y = 112.86 to 399.6 um
   * - Outline area
     - 935.28 x 404.46 = 378,283 um2, against the goal of 378,300 um2

The outline is 2.31 to 1 where the requirement asks about 5:2. At 5:2 the
die would be 374.1 um tall. The slice and the row pin band take 291.6 um of
that, which leaves 82.5 um for the notch and the strip band above it. A
notch of a sixth of the height (62.4 um) then leaves a band of 20 um, where
about 1,100 east-west wires (ring hops, distribution and collector) need the
45.36 um band, so the height follows from the slice and the band, and the
ratio from the height.

The 10.368 um margins (24 x 0.432 um) keep the outline a multiple of 0.432 um
(2165 x 0.432 um). Above the slices 4.86 um are left for the row-burst pins. The
notch spans slice 3 (x = 357.696 to 461.808 um) and slice 4 (x = 473.472 to
577.584 um) with about 7 um to spare on each side. About 1,100 wires cross the
45 um band above the notch (ring hops, distribution and collector), against 937
M4 tracks and 703 M6 tracks, 1,640 in all.

Each slice has about 132 row-burst pins (128 data bits, valid, last, credit and
open), so the north edge carries about 1,060 of them. The notch walls carry about
260 pins each, on 67.5 um of wall with about 1,300 M4 tracks, and the ceiling
carries the 107 AXI4-Lite pins with the clock and ``cfg_phase``.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
   * - Last staging read to result at the slice port
     - 7 cycles (E1 to E7)
     - at most 9
   * - Ring, steady state, all eight slices as members
     - 64 chunks in 65 cycles, 0.985 of a chunk a cycle
     - ``dot_rate`` at least 0.95
   * - Score egress, ENGINES = 2
     - 16 engines x 16 bits = 256 bits a cycle, one egress beat
     - one beat a cycle
   * - Projection, per slice
     - one 128-bit beat a cycle, 64 cycles a row for the bank and each engine
     - engines busy in each cycle
   * - Accumulator range
     - 32 x 32 x 128 x 128 = 2^24 at most, within 32 bits
     - no overflow in projection

The latency leaves two stages in hand for repair. The ring figure follows from
the train rule. The stop that holds the turn injects two whole K rows (64 chunks,
one weight macro's content) and passes the turn downstream in ring order. The
first free slot reaches the next stop one cycle after the train ends, so 64
chunks take 65 cycles. A stop whose slice offers pass hands the turn on at once.
With fewer members the turn also crosses the stops between them, so a round of
``M`` trains takes ``64M + 8`` cycles: 0.970 of a chunk a cycle with four
members and 0.941 with two.
The throughput figure is the number of 32-element dot products retired per
engine per cycle over the sustained window of the workload, which the top
testbench prints as ``FIGURE dot_rate``. The ring's 64/65 leaves 0.035 below it
for all other bubbles. A full round of eight trains takes 520 cycles, so each
slice needs two K rows (128 beats) from its bank in 520 cycles in score mode.

In score mode each slice makes one result beat per chunk, with a 16-bit score in
each of its two lanes. Eight beats fill one 256-bit group, so each slice fills a
group every eight cycles and the eight slices together fill one egress beat
a cycle. The collector must take whole groups round robin without a bubble.

FIFO depths
~~~~~~~~~~~

The beat FIFO must cover the credit loop at one beat a cycle. An entry is busy
from the cycle it is freed until its next beat is written, which takes the
credit register (1 cycle), the bank's credit-to-beat delay ``L``, the north-edge
input register (1) and the FIFO write (1). Beats leave in pairs to form a
256-bit word, so an entry can wait one more cycle for its partner. The loop is
``L + 4`` cycles, 14 at the longest delay of 10 cycles, so the 16 entries keep
one beat a cycle with two entries spare (estimate until the stager is
synthesized). Credits are counted in beats and granted only against free
entries, so an engine stall fills the FIFO and stops the credits without losing
a beat.

The result FIFO has 16 entries. In projection and the value operations the
sequencer starts a dot product or reduction only when the FIFO has room for its
result. In score mode the slice cannot stop the ring. When the collector raises
``ring_hold``, the hold reaches all stops and slices ``H`` cycles later, and
until then a slice keeps consuming one chunk a cycle. The engine stages E1 to E7
hold up to 7 more results. The plan allows ``H`` up to 4 cycles (the collector's
register, two repeater registers in the strip and the port stage), so at most 11
results arrive after the collector's decision and 5 entries are spare
(estimate until the top is placed). ``H`` must be the same for all stops and
slices.

Port budgets
~~~~~~~~~~~~

The top's port delays are the specification's. The slice's are the project's and
set in the slice's sign-off configuration. Each top register that meets a slice port
sits directly below that slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - External delay
     - Left inside the level
   * - top
     - ``row_*`` inputs
     - 310 ps
     - 30 ps to the slice pin
   * - top
     - ``row_credit``, ``row_open``
     - 50%, 344.8 ps
     - 30 ps from the slice pin
   * - top
     - ``ingress_*``, ``egress_*``
     - 275 ps both ways
     - 394.6 ps
   * - top
     - ``axil_*``
     - 620 ps both ways against ``cfg_clk``
     - 739.2 ps
   * - top
     - every other port, including ``cfg_phase``
     - 50%, 344.8 ps
     - 324.8 ps
   * - slice
     - ``row_`` inputs
     - 340 ps (310 ps plus the top's drop)
     - 329.6 ps
   * - slice
     - ``row_`` outputs
     - 500 ps
     - 169.6 ps
   * - slice
     - every other port
     - 40%, 275.8 ps
     - 393.8 ps

The figures left inside subtract the external delay and the 20 ps setup
uncertainty from the period. The row outputs were first given 375 ps outside the
slice (50% plus the top's drop). The top's tree, however, clocks a slice's
registers up to 130 ps after its own mean arrival, so the row outputs missed at
the top by up to 31 ps after the clock tree (run top-cts-2 in ``runs/``). They now leave the
slice straight from a register with 169.6 ps inside it. With 40% outside a slice port, the slice has about
390 ps to its first or from its last register, and the top has 275.8 ps between
its port-stage register and the slice pin. A wire from the notch to slice 0 needs
about 330 ps at SS, which is why the port stage sits below each slice.

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to a fixed margin at each level, and its slack
gate asks the same figure (``flow/margins.tcl``). The margin covers what
the later stages lose on the endpoints that end near the limit.
``scripts/stage_margin.py`` (``make stage-margins``) measures that loss:
it compares each endpoint's setup slack after a stage with its slack at
sign-off, fails when an endpoint that fails at sign-off had the margin in
hand after the stage, and prints the largest loss over all endpoints and
over those within 35 ps of the limit at sign-off. The figures below come
from runs slice-closure-1 and top-closure-1 against the sign-off's timing
checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Loss to sign-off, endpoints within 35 ps: median, 99th percentile
     - Basis
   * - synthesis
     - 5% late derate on every cell
     - not measured per endpoint
     - the placed slice came within 5% of the period
   * - placement
     - 10 ps at both levels
     - slice +31.8 and +133.4 ps, top +110.6 and +246.3 ps
     - placement has no clock tree and its repair upsizes freely, so the
       loss falls mostly on paths that the tree's stages repair again; the
       margin keeps the paths that the tree cannot help (ports, SRAM reads)
       clear of the limit
   * - clock tree
     - 5 ps at both levels
     - slice +8.1 and +48.0 ps, top -4.9 and +98.9 ps
     - the median loss of the near endpoints at the slice
   * - global route
     - 5 ps at both levels
     - slice -10.2 and +18.7 ps, top +9.6 and +92.0 ps
     - the slice's global-route estimate is 4 ps pessimistic, and the
       routed repair keeps 5 ps more
   * - repair on the routed layout
     - 5 ps setup, hold 6 ps in the slice and 2 ps at the top
     - the flow's final WNS equals the sign-off's at the slice and lies
       1.9 ps below it at the top
     - both time the same extraction, so only the flow's incremental
       routing remains between them
   * - hold inside a slice
     - 6 ps in the slice
     - flat timing at FF reads the slices' inner hold as the slice alone
     - kept for the top's flat timing

No endpoint that failed at sign-off had its stage's margin in hand at any
stage of either level, so the check passes on both. The large losses at
the top come from endpoints that have slack to give: repair after the tree
resizes them down, and the figures above include that. The top's clock
tree and global-route gates do not reach their margins (-12.6 ps and
-42.2 ps in run top-closure-1): the first is the distribution's
``ld_valid`` into slices 2 and 3, which repair cannot mend on estimates,
and the second is the estimate's 28.4 ps of pessimism. Both stand in
``signoff/pending``, and the eco stage closes them on extracted wires.

Wire table
~~~~~~~~~~

Each level's estimates read a table of its own, ``flow/rc/nba_slice.tcl`` and
``flow/rc/nba_top.tcl``, which ``scripts/rc_fit.py`` fits against OpenRCX
extraction of that level's routed layout (``make rc-table-slice``,
``make rc-table-top``). Per layer it takes the resistance and capacitance at
which the median estimate of the nets that run mostly on that layer equals
their extraction. Placement, the clock tree, global route and every repair
read it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice C, fF/um
     - Slice R, ohm/um
     - Top C, fF/um
     - Top R, ohm/um
   * - M2
     - 0.137
     - 31.9
     - 0.186
     - 29.9
   * - M3
     - 0.172
     - 31.6
     - 0.133
     - 31.6
   * - M4
     - 0.166
     - 18.2
     - 0.203
     - 18.2
   * - M5
     - 0.190
     - 19.1
     - 0.149
     - 19.2
   * - M6
     - 0.171
     - 12.0
     - 0.257
     - 12.0
   * - M7
     -
     -
     - 0.124
     - 12.7

The top's M2, M4 and M6 carry more capacitance than the slice's because the
strip packs them with parallel buses. ``make rc-fit-slice`` and ``make
rc-fit-top`` measure the table on the latest layout and fail when a layer's
median capacitance error on nets over 20 um exceeds 10%, or when the
repaired global-route WNS lies more than 15 ps from the extracted WNS. The
figures of each run are in ``runs/wire-table.rst``.

Clock nets are routed with the default rule at both levels (``-apply_ndr
none``). With the double spacing that the tree builder gives its upper
nets by default, the one table a layer read those nets 17% high and put
the top's tree about 15% late (run top-grt-estimate). With the default
rule the same table serves signal and clock wires, the tree's slew stays
within its limit at sign-off, and the estimate still reads clock nets 11%
(slice) and 17% (top) high, because they run in emptier tracks. That error
makes the estimate pessimistic, never optimistic.

The flow's own timing of a routed layout extracts with OpenRCX and the
sign-off's settings (the kit's rules, process corner 0, and the cut
resistances of the platform's set-up). The layout tool's own extraction
read the slice's wires about 14% heavier, which is why the eco stage once
carried 20 to 25 ps of margin. With the same extraction the flow's final
WNS equals the sign-off's at the slice (+11.7 ps both).

Critical paths
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - SRAM read (E1)
     - 689.6 - 240 - 20 = 429.6 ps after the derated access, about 390 ps
       after on-chip variation (estimate)
     - read register at the macro pins, fan-out in E2
   * - Ring hop
     - two slice pitches, 231.6 um, one cycle
     - repeaters in the strip, stop registers directly below each slice
   * - Top to outer slices
     - about 440 um from the notch
     - port stage below each slice for reset, control and status
   * - Accumulate and clear
     - one cycle
     - separate stage, prefix adder, clear as a select after the add

The SRAM access is 218 ps in the kit's typical view, taken as 240 ps with a 10%
derate because no slow view exists. A hop of 231.6 um is about half of the
440 um wire that needs about 330 ps at SS (DR-6 in doc/design_review.rst), so a hop leaves well over half of the cycle for the stop's mux,
the register and the clock (estimate until the top is routed).
