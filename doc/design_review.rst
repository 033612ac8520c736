Salak-NBA design review
=======================

The plan (doc/plan.rst) was reviewed before any design work by reviewers who had
no part in it and who worked from the requirements and the plan alone.

Each finding DR-1 to DR-13 came with a concrete failing case, and the plan now
carries its fix. A second review of the plan raised the cases SR-1 to SR-4. The
plan and the interface specification (doc/interface.rst) already handle them,
so they needed no change. Each row names the testbench run or the check that
covers it. Top bench runs are in ``nba_top_tb`` and slice bench runs in
``nba_slice_tb``, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Score mode with ``egress_ready`` low for 20 cycles. The ring has no ready
       and a chunk passes a stop only once, so each slice keeps making two
       scores a cycle with nowhere to go, and scores are overwritten within
       about 2 cycles.
     - serious
     - The collector raises ``ring_hold``, which reaches all stops and slices
       with the same registered latency and freezes the hop registers and the
       injecting stop in one cycle. The collector keeps room for the hold
       latency plus all results in flight.
     - top bench ``test=stalls``
   * - DR-2
     - Weight-stationary value projection reads and writes a value-result word
       for each token that passes, 8 accesses in 4 cycles on a single-port
       macro.
     - serious
     - Output-stationary reduction. The sums stay in the array for 256 cycles,
       weights stream from one value-weight macro at one word a cycle, and the
       value-result macro is read once and written once per reduction.
     - slice bench ``test=value``, top bench ``test=value``, assertion in the
       slice RTL of at most one access a cycle per SRAM
   * - DR-3
     - Both resets asserted at power-up. The cfg clock gate's enable is cleared
       with the divider, so ``cfg_clk`` stops and the cfg registers get no reset
       edge. Unit clock gates close while the sequencer is idle, so the
       registers behind them never reset.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized reset.
       The cfg gate's enable is the divider phase ORed with the power-on
       condition (both resets asserted).
     - top bench ``test=power_up``, four-state simulation after reset
   * - DR-4
     - ``core_rst_n`` pulsed for 10 cycles at beat 20 of a row. Row bursts have
       no ready, so the bank counts the dropped beats as delivered, then holds
       three credits for two free slots, and a row overwrites the half being
       read.
     - serious
     - Each slice drives ``row_open``, low while its stager is in reset. When it
       falls the bank drops the partial row and voids its credits, and when it
       rises the stager grants credits from zero.
     - top bench ``test=core_reset``
   * - DR-5
     - A reset of one domain alone leaves the register block and the core
       disagreeing. A start written during a core reset is lost and the host
       waits for ever, a cfg reset in mid-operation changes ``ctl_*`` under a
       running operation, and a core reset in mid-operation leaves BUSY set.
     - serious
     - The register block receives the synchronized core reset and answers a
       write that acts on the core during a core reset with SLVERR. A core reset
       ends a running operation with BUSY cleared and ABORT set. Each sequencer
       copies ``ctl_*`` at the start of an operation.
     - top bench ``test=domain_resets``
   * - DR-6
     - The reset synchronizer and register block at the notch ceiling drive
       slice 0, about 443 um away. At SS the path needs about 330 ps against the
       top's 40% share of 276 ps, and ``ctl_*`` and ``sts_*`` see the same wire.
     - serious
     - A port stage (``nba_slice_port``) registers ``core_rst_n``, ``ctl_*`` and
       ``sts_*`` directly below each slice, with the same depth for all slices.
     - placed and routed timing of the top at SS, flat timing across both levels
   * - DR-7
     - A turn handover that costs one cycle gives 32 chunks in 33 cycles
       (``dot_rate`` at most 0.970), and a turn that follows slice numbers
       instead of ring order costs 32 cycles a round (0.889, below the 0.95
       target).
     - moderate
     - The turn passes downstream in ring order and each turn injects two K
       rows, so the ring carries 64 chunks in 65 cycles (0.985).
     - top bench ``test=workload``, ``FIGURE dot_rate`` at least 0.95
   * - DR-8
     - Projection broadcasts the row, so both engines finish together and two
       32-bit sums meet on one 32-bit ``res_data``, which makes the latency 8.
       At ``ENGINES = 3`` the third sum leaves at cycle 9, and score mode makes
       384 bits a cycle against the 256-bit egress.
     - moderate
     - One 32-bit lane per engine on ``res_data``. The throughput target holds
       only for 1 or 2 engines, and a move to 3 is reviewed again first.
     - assertion in the slice RTL (at most 9 cycles from the last E0 to
       ``res_valid``), slice bench ``test=score`` (exact score latency at the
       port)
   * - DR-9
     - In projection a half frees at the swap and the credits go out only then,
       so the engines wait for the credit round trip plus packing on each row
       (128 + L + 2 cycles, below 0.95 once L exceeds about 5).
     - moderate
     - A 16-entry beat FIFO in the stager covers the round trip, and credits are
       granted against its free entries instead of at the swap. The interface
       specification states the longest credit-to-beat delay (10 cycles).
     - slice bench ``test=projection`` at L = 10 and L = 1
   * - DR-10
     - The reset reaches the logic one edge after the synchronizer, and a
       registered ready stays high for that cycle, so a beat is accepted at the
       edge on which its buffer resets.
     - moderate
     - Every ready and credit output is forced low by its domain's synchronized
       reset.
     - port assertions in both benches in all runs, top bench
       ``test=domain_resets``
   * - DR-11
     - ``row_credit`` is bound by the top's catch-all output delay of 50%
       (344.8 ps), but a 40% slice budget lets the slice deliver 98 ps later
       than the top can accept.
     - moderate
     - The slice's ``row_`` outputs get 375 ps (50% plus the top's drop).
     - slice and top sign-off timing, flat timing; still open at the top,
       where the row outputs miss after the clock tree (``signoff/pending``)
   * - DR-12
     - An interrupt port named ``irq`` does not match ``axil_*``, so the
       catch-all asks for at least 689.6 ps of output delay, and an SDC written
       with 620 ps fails the SDC check.
     - moderate
     - The port is ``axil_irq``.
     - top sign-off SDC check, ``signoff run --early``
   * - DR-13
     - A 104 um slice at x = 10 + 116 p puts most slices' pins 16 to 32 nm off
       the M5 tracks in R0 or MY.
     - moderate
     - Slice width, positions and pitch are multiples of 0.432 um (104.112 um
       at a 115.776 um pitch).
     - floorplan check in CI (pins on track in both orientations), router DRC
       at the top
   * - SR-1
     - Credits returned early for a whole half overflow the beat FIFO when the
       engines stall.
     - serious
     - None needed. Credits are counted in beats and granted only against free
       beat-FIFO entries, so a stall stops the credits.
     - slice bench ``test=stall`` (long ``res_ready`` stall)
   * - SR-2
     - After a short core reset, old row beats are taken as the start of a new
       row.
     - serious
     - None needed. Beats that the bank launched arrive within 10 cycles of
       ``row_open`` falling, ``row_open`` stays low for 16 cycles after the
       reset, and all beats are ignored while it is low.
     - top bench ``test=core_reset`` with a 4-cycle reset
   * - SR-3
     - The ring turn stops at a slice that has no K rows, and the score
       operation hangs.
     - serious
     - None needed. A stop passes the turn at once when its slice offers pass
       (not a member, idle, or all rows injected), and a final train of one row
       is allowed.
     - top bench ``test=scores`` (subsets of slices, odd ``OP_ROWS``)
   * - SR-4
     - After a cfg-only reset, a second operation can be started on slices that
       are still running.
     - serious
     - None needed. BUSY is derived from the live status of the slices, the
       ring and the collector, and START is refused with SLVERR for 8
       ``cfg_clk`` cycles after the cfg reset and while BUSY is high.
     - top bench ``test=domain_resets``

The review also recomputed and found sound the macro areas and the 63% slice
utilization, the outline, notch and strip, the pin counts against edges and
tracks, the folded ring order and its hop lengths, the SRAM read stage, the
adder tree over two stages, the 7-stage latency, the input delays, the cell
counts against the sign-off capacity and the 32-bit accumulator range.
