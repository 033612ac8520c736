Salak-NBA interface specification
=================================

Salak-NBA computes INT8 dot products of DRAM rows against resident tokens for
one channel of a processing-in-HBM logic base die. It has eight identical slices
(``nba_slice``) and a top (``nba_top``). This document gives what you see at the
ports and registers of both levels, fully enough to verify the block from it.
Every clock edge named here is a rising edge of ``core_clk`` unless the text
says ``cfg_clk``.

Data formats
------------

All operands are signed two's-complement INT8. A vector of 1 KB is 32 chunks of
32 bytes. A chunk is carried as a 256-bit word, with byte ``i`` of the chunk in
bits ``[8i+7:8i]``. Byte ``n`` of a vector is byte ``n mod 32`` of chunk
``n / 32``.

The dot product of two chunks ``a`` and ``b`` is ``sum(a[i] * b[i])`` over
``i = 0 .. 31``, computed exactly (it fits in 21 bits). Sums of 32 bits wrap
modulo 2^32 where the text says so.

Operations
----------

The register block starts one operation at a time on a set of slices (the
member slices, ``OP_SLICES``). Each member slice copies the operation's fields
at its start, so changing a register during an operation has no effect on it.

.. list-table::
   :header-rows: 1

   * - MODE
     - Operation
     - Operand A
     - Operand B
     - Result per slice
   * - 0
     - Projection
     - weight rows from the slice's bank (``OP_ROWS`` rows)
     - tokens 0 and 1 of each engine's token memory
     - one res beat per row and token
   * - 1
     - Score
     - K rows from the ring (``OP_ROWS`` rows injected by every member)
     - query ``OP_SLOT`` of each engine's token memory
     - one res beat per K chunk seen
   * - 2
     - Value projection
     - token ``OP_SLOT`` of engine 0's token memory, four bytes a cycle
     - value-weight tile ``OP_VW_SEL``
     - two 32-bit sums added into value-result word ``OP_VR_ADDR``
   * - 3
     - Score times value
     - score tile, four scores a cycle
     - value-weight tile ``OP_VW_SEL``
     - two 32-bit sums added into value-result word ``OP_VR_ADDR``

The block is built with two dot-product engines per slice (``ENGINES = 2``).
Each engine ``e`` has its own token memory ``T[e]`` of 64 words, which holds two
vectors: slot 0 in words 0 to 31 and slot 1 in words 32 to 63.

Projection
~~~~~~~~~~

Each member slice takes ``OP_ROWS`` weight rows from its bank over the
row-burst port. For every row ``r`` in arrival order, and then for token
``t = 0`` and ``t = 1``, engine ``e`` computes

``P[e][r][t] = sum over c = 0..31 of dot(W_r chunk c, T[e] word 32t + c)``

as a 32-bit sum. The slice sends one res beat per row and token, in the order
(r0, t0), (r0, t1), (r1, t0) and so on, with ``P[e][r][t]`` in lane ``e``.

Score
~~~~~

Each member slice takes ``OP_ROWS`` K rows from its bank and injects them into
the ring. Every chunk visits every stop exactly once, so every member slice sees
all ``OP_ROWS * popcount(OP_SLICES)`` K rows. For every K chunk that it sees, in
the order seen, engine ``e`` computes

``S = dot(K chunk, T[e] word 32*OP_SLOT + h)``

where ``h`` is the chunk's index within its K row (the head). The score sent is
``sat16(S >>> OP_SHIFT)``: an arithmetic right shift by ``OP_SHIFT`` (0 to 31),
which rounds toward minus infinity, then saturation to the range -32768 to
32767. The slice sends one res beat per chunk seen, with the score of engine
``e`` sign-extended to 32 bits in lane ``e``.

The order in which chunks are seen is fixed by the ring order and the train rule
(see `Ring`_): every slice sees the same sequence of whole K rows. Row ``k`` of
slice ``s`` is the ``k``-th row that slice ``s`` took from its bank.

Value projection and score times value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both run one reduction of 1024 inputs on the systolic array, 256 cycles long.
Input ``n`` (0 to 1023) is ``x[n]``:

* value projection: byte ``n`` of token slot ``OP_SLOT`` of ``T[0]``;
* score times value: byte ``n mod 4`` of score-tile word ``n / 4``.

The weights are ``w[n][j]`` for ``j = 0, 1``: byte ``2*(n mod 4) + j`` of word
``n / 4`` of value-weight tile ``OP_VW_SEL``. The array computes, as 32-bit sums,

``y[j] = sum over n of x[n] * w[n][j]``

and then writes value-result word ``OP_VR_ADDR`` with ``{old[63:32] + y[1],
old[31:0] + y[0]}``, where ``old`` is the word's content before the operation,
or zero if ``OP_INIT`` is set. The additions wrap modulo 2^32. If
``OP_READOUT`` is set, the new word is also sent as one res beat with
``y``-column 0 in lane 0 and column 1 in lane 1. The value-result memory starts
with unknown content after power-up and is not cleared by reset.

Slice memories
--------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - Written by
     - Read by
   * - ``W[e][h]``, weight staging, e = 0, 1, h = 0, 1
     - 64 x 256
     - row stager (both engines' half ``h`` alike)
     - engine ``e`` (projection), ring transmit from ``W[0][h]`` (score)
   * - ``T[e]``, token
     - 64 x 256
     - load port
     - engine ``e``; ``T[0]`` also by the systolic array
   * - ``VW[v]``, value-weight tile, v = 0, 1
     - 256 x 64
     - load port
     - systolic array
   * - ``ST``, score tile
     - 256 x 32
     - load port
     - systolic array
   * - ``VR``, value result
     - 128 x 64
     - systolic array
     - systolic array

Every memory is single-ported. Where requests meet on one memory, the fixed
priority is: the running operation first, then the row stager, then the load
port. The stager writes only the half that no consumer holds, so its writes never
meet a read. The operation uses ``T[e]`` during projection and score, ``T[0]``
during value projection, ``VW[OP_VW_SEL]`` during value projection and score
times value, and ``ST`` during score times value. No memory is accessed twice in
one cycle.

A load whose target memory the running operation uses waits in the slice's
one-beat load buffer, with ``ld_ready`` low, until the slice has computed its
last result of the operation (that result may still wait in the result FIFO).
Every later beat to that slice waits behind it, so loads reach each memory in the
order sent. Beats to other slices can pass it until the buffers on the way to the
waiting slice are full. These hold 2 more beats for slices 2 and 3, 4 for slices
0, 1, 4 and 5, and 6 for slices 6 and 7. From then on the ingress takes nothing
until the waiting beat is written. Keep taking egress beats meanwhile,
because the operation ends only as its results leave.

A load and a START are ordered only by time, and no status shows that a load has
landed. The member slices sample ``ctl_start`` 3 ``core_clk`` cycles after the
edge at which the START takes effect. A load beat that a slice took before that
edge is seen by the operation, and one taken at that edge or later is not. A
beat reaches slices 2 and 3 one cycle, slices 0, 1, 4 and 5 two cycles, and
slices 6 and 7 three cycles after the ingress takes it, unless it waits behind
earlier beats. It can wait behind a value-weight or score-tile beat, because the
slice writes those at one word a cycle. When no earlier write response holds the
START back, it takes effect one ``cfg_clk`` cycle after its later handshake (AW
or W). At every slice, a load beat that the ingress takes no later than one
``core_clk`` cycle after that handshake is then seen, if it has not waited, and
one taken 4 or more cycles after the handshake is not. Of a load whose beats fall
in between, the operation sees a prefix in beat order.

Row-burst port (per slice)
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``row_valid``
     - in
     - a beat is present
   * - ``row_last``
     - in
     - the beat is the 64th of its row
   * - ``row_data[127:0]``
     - in
     - beat ``b`` of a row holds bytes ``16b`` to ``16b+15`` of the row, byte
       ``16b+k`` in bits ``[8k+7:8k]``
   * - ``row_credit``
     - out
     - high for one cycle per credit; a credit allows the bank to send one beat
   * - ``row_open``
     - out
     - the stager can take credited beats

The port has no ready. The bank sends a beat only against a credit, and the
stager grants a credit only for a beat that it has storage for, so no credited
beat is ever lost. Credits are counted in beats. The stager grants credits only
during a projection or score operation of which the slice is a member, and never
more than ``64 * OP_ROWS`` in that operation.

The delay from a credit to the beat it allows is ``L`` cycles: a credit that the
stager drives at edge ``t`` may produce a beat sampled at edge ``t + L``. The
stager reaches one beat a cycle for any ``L`` from 1 to 10 (the longest
credit-to-beat delay), because its beat FIFO has 16 entries.

Rows are 64 beats. ``row_last`` must be high on exactly the 64th beat of each
row. A ``row_last`` on another beat, a missing ``row_last``, or a beat that
arrives without a credit is a row protocol error: it pulses ``sts_row_error``,
sets ``ERROR.ROW_PROTOCOL`` and is otherwise ignored (the beat count alone frames
rows, and a beat without credit is dropped).

``row_open`` is low while the slice is in reset and for 16 cycles after the reset
ends, and high at all other times. When ``row_open`` falls, the bank drops the
rest of any partial row, voids its unused credits and launches no further beat.
Beats that the bank launched before the fall arrive no later than 10 cycles
after it (the same bound as the credit-to-beat delay). The stager ignores every
beat while ``row_open`` is low, and raises no row protocol error for it, so beats
in flight at a reset never reach a row. A beat sampled at the edge at which
``row_open`` rises is the exception. It has no credit and is a row protocol
error. After ``row_open`` rises the stager grants credits from zero.

Each staging half holds two rows (one weight macro of each engine). The stager
fills half 0, then half 1, and so on, and fills a half only after its consumer
has released it. The last half of an operation holds one row if ``OP_ROWS`` is
odd. A consumer releases a half when it has read it for the last time.

Load port (per slice)
---------------------

``ld_valid``, ``ld_ready``, ``ld_data[255:0]`` and ``ld_user[8:0]`` form a
valid/ready channel: a beat transfers at an edge where both valid and ready are
high. ``ld_user[8:6]`` is the target and ``ld_user[5:0]`` the beat address.

.. list-table::
   :header-rows: 1

   * - Target
     - Memory
     - Beat slots
     - Words a beat
   * - 0
     - ``T[0]``
     - 64
     - one 256-bit word, word ``a``
   * - 1
     - ``T[1]``
     - 64
     - one 256-bit word, word ``a``
   * - 2
     - ``VW[0]``
     - 64
     - four 64-bit words ``4a + m``, word ``m`` in bits ``[64m+63:64m]``
   * - 3
     - ``VW[1]``
     - 64
     - as target 2
   * - 4
     - ``ST``
     - 32
     - eight 32-bit words ``8a + m``, word ``m`` in bits ``[32m+31:32m]``

``ld_ready`` is driven from a register and does not depend on ``ld_valid`` or
``ld_user`` in the same cycle. A beat that the slice has taken is written in
full before the next beat is taken. Targets 5 to 7 do
not reach a slice (the ingress drops them). For target 4 the beat address is
taken modulo 32.

Result port (per slice)
-----------------------

``res_valid``, ``res_ready``, ``res_data[63:0]`` and ``res_user`` form a
valid/ready channel. Lane ``e`` is ``res_data[32e+31:32e]``. ``res_user`` is high
on the last res beat of an operation. The slice never drops a result: in
projection and value operations it starts a dot product or a reduction only when
its 16-entry result FIFO has room for the result, and in score mode the ring
hold (see `Ring`_) keeps the FIFO from overflowing.

From the edge at which the sequencer presents a row's last staging read address
(stage E0) to the edge at which the accumulated result is first valid at the
slice's ``res_`` port, at most 9 cycles pass while ``res_ready`` is high. The
pipeline gives 7. In score mode, while ``res_ready`` is high and the result FIFO
is empty, the res beat of a chunk that the slice consumes at edge ``t`` is valid
from edge ``t + 7``, so it can transfer at edge ``t + 8``.

Ring
----

The ring passes K chunks between the eight slices. Each ring stop in the top holds
a hop register with a valid bit, 256 data bits, the source stop (3 bits), the
head (5 bits) and a turn bit. Each hop is one cycle from a stop's register to the
next stop's register. The ring order by slice position is 0, 2, 4, 6, 7, 5, 3,
1 and back to 0; "downstream" follows that order.

Slice ring port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``ring_rx_valid``, ``ring_rx_data[255:0]``, ``ring_rx_tag[4:0]``
     - in
     - the content of this slice's hop register; the tag is the head
   * - ``ring_hold``
     - in
     - the ring is frozen in this cycle
   * - ``ring_tx_valid``, ``ring_tx_data[255:0]``, ``ring_tx_tag[6:0]``
     - out
     - an offer to the stop: ``ring_tx_tag[4:0]`` is the head,
       ``ring_tx_tag[5]`` marks the last chunk of a train, ``ring_tx_tag[6]``
       (pass) says that the slice has nothing more to inject in this operation
   * - ``ring_tx_ready``
     - in
     - the stop would inject a chunk at this edge; a chunk that the slice
       offers is injected

``ring_tx_ready`` does not depend on the offer, so that no path runs from a
slice's offer through its stop back into the same slice within one cycle. The
slice hands over its first chunk at every edge at which it holds a chunk and
``ring_tx_ready`` is high, and it never holds one while it offers pass.

A slice consumes the chunk on ``ring_rx_*`` at every edge at which
``ring_rx_valid`` is high and ``ring_hold`` is low, so each chunk is consumed
exactly once.

The turn. Exactly one stop holds the turn at any time. At every score operation
start, the turn is placed at the stop of slice 0 and all turn bits in flight are
cleared. At every edge at which ``ring_hold`` is low, each stop ``s`` with
upstream input ``in`` (the upstream stop's hop register) does the first of these
that applies:

1. It holds the turn (or ``in`` carries the turn) and its slice offers pass: the
   stop forwards ``in`` (cleared if its source is ``s``) with the turn bit set.
   Passing costs no cycle.
2. It holds the turn (or ``in`` carries the turn), its slice offers a chunk, and
   ``in`` is empty or its source is ``s``: the stop injects the chunk with source
   ``s``, and ``ring_tx_ready`` is high. If the chunk is the last of the train,
   its turn bit is set and the stop gives up the turn.
3. Otherwise it forwards ``in`` (cleared if its source is ``s``) with the turn
   bit clear, and holds the turn if it held it or ``in`` carried it.

While ``ring_hold`` is high no hop register or turn changes and ``ring_tx_ready``
is low.

A train is the chunks that one stop injects in one turn: two whole K rows (64
chunks, one weight macro), or one row if it is the stop's last and
``OP_ROWS`` is odd. A K row's chunks travel on the ring in head order, 0 to 31.
A slice whose K rows are not yet staged offers nothing and the stop keeps the
turn. A slice that is not a member, that is idle, that is in another operation,
or that has injected all of its ``OP_ROWS`` rows offers pass. Every member sees
the trains in ring order starting with slice 0.

The turn leaves a stop with the last chunk of its train and moves one hop a
cycle, so in every round of trains it also crosses the stops between the
members. With ``M`` members, two or more, a round takes ``64M + 8`` cycles in
steady state: 64 chunks in 65 cycles with all eight slices as members, 0.970 of
a chunk a cycle with four and 0.941 with two. A single member is held to half a
chunk a cycle by its row-burst port.

``ring_hold`` reaches every stop and every slice from the collector with the
same registered latency, so all stops and slices freeze in the same cycle.

Ingress (top)
-------------

``ingress_valid``, ``ingress_ready``, ``ingress_data[255:0]`` and
``ingress_user`` form a valid/ready channel. A transfer with ``ingress_user``
high is a header, and the ``N`` transfers that follow it with ``ingress_user``
low are its data beats.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[7:0]``
     - slice mask: the data beats go to every slice whose bit is set
   * - ``[10:8]``
     - target (see `Load port (per slice)`_)
   * - ``[21:16]``
     - beat address of the first data beat; beat ``k`` goes to address
       ``(first + k) mod 64``
   * - ``[29:24]``
     - ``N - 1``, so 1 to 64 data beats
   * - others
     - ignored

A header with a target of 5 or more or a mask of zero is an ingress header error:
it sets ``ERROR.INGRESS_HEADER`` and its ``N`` data beats are accepted and
dropped. A header that arrives where a data beat is expected ends the previous
packet early, sets ``ERROR.INGRESS_HEADER``, and then starts its own packet as
usual. A data beat with no header before it is
dropped with the same error. The header and data beats of one packet reach the
member slices in order; packets reach a slice in the order of their headers.

Egress (top)
------------

``egress_valid``, ``egress_ready``, ``egress_data[255:0]`` and
``egress_user[3:0]`` form a valid/ready channel. ``egress_valid`` stays high
until the beat transfers, and the beat does not change meanwhile. Each beat holds
one result group of one slice: ``egress_user[2:0]`` is the slice and
``egress_user[3]`` marks the group that holds that slice's last result of the
operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - Res beats a group
     - Layout of res beat ``i`` in the group
   * - Score
     - 8
     - lane ``e``'s low 16 bits in ``egress_data[32i+16e+15:32i+16e]``
   * - Projection, value operations
     - 4
     - lane ``e`` in ``egress_data[64i+32e+31:64i+32e]``

The last group of a slice is filled with zeros above its last res beat. Within a
slice, groups leave in the order of its results. Between slices the order is free
(round robin among slices with a complete group).

The collector raises ``ring_hold`` whenever an egress beat is waiting and
``egress_ready`` is low, and keeps room for every result that the slices make
before the hold takes effect. In score mode with ``egress_ready`` high the
egress carries one beat a cycle for each cycle in which the ring moves a chunk.

AXI4-Lite register block (top)
------------------------------

The register block runs on ``cfg_clk``. The port has 12-bit addresses and 32-bit
data, without ``AxPROT``. A write takes place once both its address and data
have arrived, in either order, and the block answers a write on B and a read on
R one ``cfg_clk`` cycle or more later. It holds one more write's address and
data while a write response waits, and takes a read only when no read response
waits. A write takes effect at the ``cfg_clk`` edge at which BVALID rises for
it. A read returns the value from before the ``cfg_clk`` edge of its AR
handshake, so it does not see a write that takes effect at that same edge. Bytes
whose ``axil_wstrb`` bit is low are not written. Unmapped addresses read as zero
and ignore writes, with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4E424101
   * - 0x004
     - CONTROL
     - WO
     - [0] START: writing 1 starts the operation that the OP registers describe
   * - 0x008
     - STATUS
     - RO
     - [0] BUSY, [1] CORE_RESET (the core domain is in reset), [15:8] SLICE_BUSY
   * - 0x00C
     - ERROR
     - RW1C
     - [0] ABORT, [1] ROW_PROTOCOL, [2] INGRESS_HEADER, [3] START_REFUSED
   * - 0x010
     - OP_MODE
     - RW
     - [1:0] MODE, [4] SLOT, [5] VW_SEL, [6] INIT, [7] READOUT
   * - 0x014
     - OP_SLICES
     - RW
     - [7:0] member slices
   * - 0x018
     - OP_ROWS
     - RW
     - [7:0] rows per member slice
   * - 0x01C
     - OP_SHIFT
     - RW
     - [4:0] score shift
   * - 0x020
     - OP_VR_ADDR
     - RW
     - [6:0] value-result word
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [0] DONE, [1] ERROR
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - [0] DONE, [1] ERROR
   * - 0x02C
     - OP_COUNT
     - RO
     - operations completed since the cfg reset
   * - 0x030
     - BUSY_CYCLES
     - RO
     - ``cfg_clk`` cycles with BUSY high since the cfg reset

CONTROL reads as zero. Bits outside the listed fields read as zero, and writing
them has no effect, so a CONTROL write starts an operation whenever bit 0 is 1.

Every RW and RW1C register resets to zero. ``axil_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``IRQ_STATUS.ERROR`` is set at every
event that sets an ERROR bit, also when that bit is already set.

Starting an operation. A write of 1 to START is accepted with OKAY only when
BUSY is low, the core domain is out of reset, and the block has sampled the live
status for 8 ``cfg_clk`` cycles since its own reset or the last accepted START.
The START must therefore take effect 9 or more ``cfg_clk`` cycles after the edge
that ends the register block's reset, or after the edge at which the last
accepted START took effect. Otherwise it is answered with SLVERR, sets
``ERROR.START_REFUSED`` and starts nothing. A START with ``OP_SLICES`` or
``OP_ROWS`` zero is accepted like any other and completes with DONE and
OP_COUNT. BUSY is live: it is high while a start is on its way to the slices or
while any slice is busy, a chunk is on the ring, or a result is anywhere between
a slice and the egress port. An operation is complete when BUSY falls after an
accepted start; this sets ``IRQ_STATUS.DONE`` and increments OP_COUNT.

Clocks
------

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
     - ``core_clk`` through a clock gate that passes every second pulse
     - 1379.2 ps
     - func
   * - ``scan_clk``
     - port ``core_clk``, driven by the tester
     - 10 ns
     - shift

``cfg_clk`` rises with every second rising edge of ``core_clk``, so all paths
between the two clocks are synchronous. ``cfg_phase`` is high in the
``core_clk`` cycle that ends on a ``cfg_clk`` rising edge: an AXI4-Lite master
clocked by ``core_clk`` samples and drives the port at the edges where
``cfg_phase`` was high in the cycle before. In shift mode (``test_mode`` and
``scan_en`` high) every clock gate passes the clock, and ``cfg_clk`` equals
``scan_clk``.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may change at any time. Each
is taken through a two-flop synchronizer on ``core_clk``. Past the synchronizers
every register resets synchronously. A ``core_rst_n`` pulse shorter than one
``core_clk`` period, or a ``cfg_rst_n`` pulse shorter than two, can be missed.
The register block samples its synchronized reset only at ``cfg_clk`` edges, and
a ``cfg_rst_n`` pulse resets it either fully or not at all. Every clock gate is
open while its domain is in reset, and ``cfg_clk`` keeps running through a reset
of either domain alone. The divider phase is cleared only while both domains are
in reset.

Each part of a domain is in reset for a window of cycles that follows the
synchronizer by a fixed number of register stages:

.. list-table::
   :header-rows: 1

   * - Part
     - In reset
   * - core logic of the top (ingress, distribution, collector, egress)
     - from the second ``core_clk`` edge after ``core_rst_n`` falls to the
       second edge after it rises
   * - ring stops and the register stage below each slice
     - one ``core_clk`` cycle later than the core logic of the top
   * - slices
     - two ``core_clk`` cycles later than the core logic of the top; at a
       slice's own port, in every cycle that follows an edge at which it
       sampled its ``core_rst_n`` input low
   * - register block
     - in every ``cfg_clk`` cycle that follows a ``cfg_clk`` edge at which it
       sampled the synchronized ``cfg_rst_n`` low, that is from the first
       ``cfg_clk`` edge after the second ``core_clk`` edge after the pin falls,
       to the first ``cfg_clk`` edge after the second edge after it rises

No port accepts a transfer while the logic behind it is in reset.
``ingress_ready`` is low and ``egress_valid`` is low while the core logic of the
top is in reset. ``ld_ready``, ``res_ready``, ``row_credit`` and ``row_open``
are low while the slice behind them is in reset. The AXI4-Lite ready outputs
(``axil_awready``, ``axil_wready``, ``axil_arready``) and ``axil_bvalid``,
``axil_rvalid`` and ``axil_irq`` are low while the register block is in reset.

Reset of the core domain alone:

* Every slice, ring stop, the ingress, the distribution, the collector and the
  egress return to their reset state. Beats and results in flight are lost, and
  the ingress drops the rest of any packet (the host sends a new header after
  the reset).
* A running operation ends: BUSY falls, ``ERROR.ABORT`` and
  ``IRQ_STATUS.ERROR`` are set. DONE is not set, and OP_COUNT does not count the
  operation.
* ``row_open`` falls at every slice (see `Row-burst port (per slice)`_).
* START is refused with SLVERR if the core logic of the top is in reset at any
  time in the ``cfg_clk`` cycle before the edge at which the START would take
  effect. Register reads and writes other than START work as usual.
* A START that takes effect at the edge at which the core logic of the top
  enters reset, or one ``core_clk`` cycle before it, is answered with OKAY but
  nothing of it runs. ``ERROR.ABORT`` and ``IRQ_STATUS.ERROR`` are set for it,
  DONE is not set, and OP_COUNT does not count it.
* The token, value-weight, score-tile and value-result memories keep their
  content.

Reset of the cfg domain alone:

* The register block returns to its reset state: every OP register, IRQ_ENABLE,
  IRQ_STATUS, ERROR and the counters read zero.
* A write whose BVALID had not risen before the reset is lost and must be
  repeated. One whose BVALID had risen has taken effect, even though its
  response is lost. A write that takes effect at the very edge at which the
  register block enters reset is the exception. It takes effect, but its BVALID
  is held low.
* A START that took effect runs, and a repeated START is refused while it runs.
  The operation continues with the fields that its slices copied. BUSY stays
  high until it ends, and its end sets neither DONE nor OP_COUNT.
* A START that would take effect within 8 ``cfg_clk`` cycles of the end of the
  reset, or while BUSY is high, is refused with SLVERR.

Test ports
----------

``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` serve scan.
In functional use ``test_mode`` and ``scan_en`` are low, and ``scan_out`` is low
until scan chains are stitched. Top chain ``k`` enters at ``scan_in[k]``, passes
the top's segment ``k`` and slice ``k``, and leaves at ``scan_out[k]``. The SRAMs
and the first stage of each synchronizer are not on a chain.

Slice control and status
------------------------

The top drives these slice inputs from a register stage below each slice, with
the same depth for every slice, and takes ``sts_*`` back the same way.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``ctl_start``
     - in
     - one-cycle pulse: start the operation; high only at member slices
   * - ``ctl_mode[1:0]``, ``ctl_rows[7:0]``, ``ctl_slot``, ``ctl_vw_sel``,
       ``ctl_init``, ``ctl_readout``, ``ctl_shift[4:0]``, ``ctl_vr_addr[6:0]``
     - in
     - the OP register fields, copied at ``ctl_start``
   * - ``ctl_total_rows[10:0]``
     - in
     - ``OP_ROWS * popcount(OP_SLICES)``: K rows that a score operation sees
   * - ``sts_busy``
     - out
     - the slice is in an operation or has results in its FIFO
   * - ``sts_row_error``
     - out
     - one-cycle pulse on a row protocol error
   * - ``slice_id[2:0]``
     - in
     - tied at the top to the slice's position
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock; reset, active low and synchronous at the slice
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - scan

A ``ctl_start`` while the slice is busy is ignored.
