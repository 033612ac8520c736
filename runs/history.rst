Salak-NBA history
=================

Status at the last sign-off runs
--------------------------------

Both levels were signed off on the flow that came before the fitted wire
table, the fixed stage margins and the designed top clock tree (commit
25f741b onward): the slice by run slice-signoff-6 and the top by run
top-signoff-3, each a whole run of the sign-off command with SIGNOFF PASS.
The README gives the current status, and each run has its own record in
this folder (``index.rst``).

Five rows of ``signoff/pending`` remained. Two were flow gates on estimated
timing (``flow_slack_nba_top_cts`` and ``flow_slack_nba_top_route``), and
three were the flow's two measured results, the wire table's fit and the
global-route estimate, which did not hold yet (``rc_fit_nba_slice``,
``rc_fit_nba_top`` and ``grt_wns_nba_top``).

The specification, the reference model and both testbenches were closed.
Every run passed in Verilator and in the four-state simulator, and mutants
were caught at both levels. The RTL of every unit was at full size, the
constraints were written by level and mode, the technology set-up was
generated, and both levels were routed to GDS at full size.

The top passed the whole sign-off command on the layout of run top-route-4.
Its DRC verdict covers the 771 windows that the command draws, and four
more draws of 771 windows (seeds 2 to 5) passed too. Their overlap was not
counted, so the share of the die's 3,854 windows that the deck has checked
is not known. It is at least the 771 of one draw, and about two thirds
(1 - 0.8^5) as an estimate if each draw takes a fifth of the windows
independently. Both routed netlists were proved equal to their RTL, every
scan chain of both levels shifted in simulation, and no control output of
the routed top was unknown after reset.

RTL freeze
----------

The RTL is frozen at commit 668bb25. Coverage from that commit is 100% of
lines and branches at the top, and 99.8% of lines and 99.5% of branches at
the slice (``rtl-freeze.rst``). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. One change has
been made since. The ring stop's ready no longer waits for the slice's
offer (commit bb7038d), because that loop missed setup after the top's
clock tree.

Results of the previous flow
----------------------------

Each figure names the run that made it.

.. list-table::
   :header-rows: 1

   * - Target
     - Slice
     - Top
   * - core_clk 689.6 ps at SS, setup
     - +0.3 ps at sign-off (run slice-signoff-6)
     - +16.2 ps placed, -0.0 ps after the clock tree, +6.0 ps extracted in
       the flow (run top-route-4), +2.2 ps at sign-off (run top-signoff-3)
   * - hold at SS and FF
     - +10.1 ps at sign-off (run slice-signoff-6)
     - +10.1 ps extracted in the flow (run top-route-4), +4.1 ps at
       sign-off (run top-signoff-3)
   * - flat timing, both levels
     -
     - func: SS setup +3.2 ps, FF hold +10.1 ps, +10.4 ps inside the
       slices; shift: SS setup +438.8 ps, FF hold +8.0 ps (``make
       flat-timing`` at commit 2a13cc1 on the layout of run top-route-4)
   * - cfg_clk 1379.2 ps, scan_clk 10 ns
     - scan_clk only
     - constrained; see the runs table
   * - SLVT share at most 25% of cells
     - 14.2% placed (run slice-signoff-6)
     - 10.5% placed (run top-route-4)
   * - slice utilization 63%
     - 62.3% routed (run slice-signoff-6)
     -
   * - channels at most 12 um
     -
     - 11.640 to 11.688 um
   * - routing layers
     - M1-M6, clean (run slice-signoff-6)
     - M1-M7, M8-M9 for power; clean in the flow's check (run
       top-route-4) and at sign-off, DRC on 771 windows (run top-signoff-3)
   * - static IR drop (1% slice, 2% top)
     - 0.72% (run slice-signoff-6)
     - VDD 1.52%, VSS 1.77% (``--only ir``, run top-route-4); passed in the
       whole run (run top-signoff-3)
   * - last staging read to result at the port, at most 9 cycles
     - 7 (RTL assertion, slice bench)
     -
   * - ring hop one cycle, flop to flop
     -
     - by structure, RTL assertions
   * - dot products per engine per cycle, at least 0.95
     -
     - 0.9852 (top bench, ``+test=workload``; recorded by run
       top-signoff-3)
   * - wire table: median capacitance error per layer within 10% on nets
       over 20 um
     - missed on M3 (-10.1%); M2 -7.2%, M4 -0.6%, M5 -9.3%, M6 +2.2%
       (``make rc-fit-slice`` on the layout of run slice-signoff-6)
     - missed on M1 (-54.2%, 10 nets), M2 (-12.7%), M4 (-11.8%) and M6
       (-21.2%); M3 -6.5%, M5 -1.9%, M7 +2.6% (``make rc-fit-top`` on the
       layout of run top-route-4)
   * - global-route WNS within 15 ps of extracted WNS
     - 11.1 ps (-9.4 ps against +1.7 ps extracted; run slice-signoff-6)
     - missed: 60.7 ps (-54.7 ps against +6.0 ps extracted; run
       top-route-4)
   * - coverage of lines and branches, at least 90%
     - 99.8% and 99.5% (run slice-signoff-6)
     - 100% and 100% (at RTL freeze)
   * - cells (locked ceilings 76,000 and 36,000)
     - 39,469 synthesized, 51,531 routed
     - 26,745 synthesized (run top-signoff-3)

Open items at the last sign-off runs
------------------------------------

Flow gates on estimated timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two flow gates let a miss through by a row of ``signoff/pending``, with its
figure. Setup at SS read -0.0 ps at the top after the clock tree and
-59.8 ps on global-route estimates after repair (rows
``flow_slack_nba_top_cts`` and ``flow_slack_nba_top_route``). Those
estimates read about 60 ps worse than extraction, because they put the
clock tree about 15% late (run top-grt-estimate). The eco stage repaired on
extracted wires to +6.0 ps, and the final layout met setup at sign-off (run
top-signoff-3).

Measured results of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two measured results of the flow did not hold. The flow still used the
platform's wire table, which read low against extraction by more than 10%
on one slice layer and four top layers. The top's global-route WNS read
60.7 ps worse than extracted, against 15 ps allowed.

The cause of the second is the clock tree. Its nets are routed with double
spacing, which the one table a layer does not know, so the estimate read
their capacitance 17% high and the tree about 15% late (run
top-grt-estimate). ``make rc-fit-slice rc-fit-top`` wrote a fitted table
beside each report, which no stage read yet. Both stood in
``signoff/pending`` (rows ``rc_fit_nba_slice``, ``rc_fit_nba_top`` and
``grt_wns_nba_top``). The slice's flow has read its fitted table since
commit 25f741b.

Surviving mutants
~~~~~~~~~~~~~~~~~

At the slice, four mutants survive that no port shows (run slice-signoff-6,
mutants 9, 10, 35 and 110). They are engine 1's token memory enable held
on, engine 1's clock gate without its reset term, the systolic array's
old-word load held on, and token memory 0's enable taken on every load
write. For the first three, random lockstep runs of the slice against each
mutant found no differing cycle, and the fourth is of the same kind as the
first.

At the top, three survive (run top-signoff-3, mutants 10, 98 and 101): the
systolic clock gate's enable held high, the stager's write flag set by
reset, and the collector's grant register loading while a granted group
waits. The first two change nothing at the ports, as lockstep runs against
the unchanged slice show. The last only loses a cycle after an egress stall
when no other slice has a group ready, which the specification leaves free.

Three of the slice's four and the top's systolic gate are clock-gate or
memory enables held high. Bench checks that every clock gate is open in
reset, that each gate closes and that each memory's enable falls were
written and passed on the RTL. The sign-off's bench rule, however, refuses a
bench that reaches inside the design, and its mutant runs build the bench
on a flattened netlist where those names do not exist, so the checks are
not in the benches. ``make gate-check`` runs them outside the sign-off,
through a monitor bound into every slice, and CI runs it. The sign-off
still counts these mutants as survivors.

Unknowns in the slice's equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's RTL equivalence job takes an x of the RTL as any value. Its
15-entry result FIFO reads x at the pointer value 15, which no state after
reset reaches, but the job lets the netlist power up in it. An x that a
later RTL change brings in would pass unseen. A FIFO of 16 entries, or a
read that gives a value at pointer 15, would let the job return to the
stricter setting (``tools/README.rst``, Unknowns of the slice's RTL).

Sign-off memory
---------------

A whole sign-off run of the top took 1 h 34 min and 1 h 50 min with
``-j 12`` and needed about 57 GB of memory and swap (run top-signoff-3). The
first attempt was killed by the machine for memory at 25 minutes, and the
later runs passed once a 40 GB swap file had been added. What ``make signoff`` needs
now, and the swap that it adds for the top's run, are in
``runs/signoff-memory.rst``.
