Top, the collector split across the notch
=========================================

Run top-route-2 stalled in detailed routing with 1,037 violations in the
45 um band above the notch. The collector's group storage for all eight
slices (4,993 cells) had gathered there, among the ring hops, the
distribution and the result paths that cross the notch.

Collector and ring (commit 668bb25)
-----------------------------------

Slices 0 to 3 now store their result groups in a region west of the notch,
and slices 4 to 7 in one east of it, both low in the strip. Each half merges
its granted slots into a kept 257-bit word, so only the two merged words
cross the band. Each slice has one transport stage to its half. Three
registers keep the arbiter's paths short across the halves without changing
the collector's behaviour in any cycle: a readiness flag per slice beside the
arbiter, which always equals ``full[read_select]``; the request mask from the
grant alone; and the granted group's last flag, registered with the slot
selects. Each ring stop also registers whether its hop is free for the next
stop, so a slice's ``ring_tx_ready`` starts from a register. RTL assertions
check the new registers against the flags they stand for, and the top bench
passes (dot rate 0.9852).

.. list-table::
   :header-rows: 1

   * - Figure at SS, top
     - top-route-2
     - top-route-3
   * - global routing, gcell edges over the adjusted capacity
     - 18,142
     - 946 before repair, 499 after (all within free tracks)
   * - WNS placed
     - +22.9 ps
     - +3.7 ps
   * - WNS after the clock tree
     - -0.03 ps
     - -0.02 ps
   * - router violations, check with fixed pairs
     - 1,037 and 37 opens
     - 0
   * - WNS extracted, before the eco stage
     - -79.8 ps
     - -37.0 ps
   * - WNS and hold extracted, final
     - -79.8 ps, +6.5 ps
     - -4.5 ps, +9.4 ps
   * - synthesized cells
     - 25,677
     - 27,203

Detailed routing now takes under three minutes on 8 threads.

Eco stage
---------

The new ``eco`` stage sits between route and final. It repairs on extracted
parasitics, routes the changed nets again, and keeps a round only where it
gains, with margins of 5 ps on hold, 25% on slew and 20% on load. Three
layouts came out of it:

.. list-table::
   :header-rows: 1

   * - Eco setting
     - Flow, setup and hold
     - Sign-off timing at SS
   * - aim 3 ps
     - -3.8 ps, +8.8 ps
     - -14.9 ps on 655 row inputs (run top-signoff-2)
   * - aim 20 ps
     - +3.1 ps, +7.8 ps
     - -14.7 ps on 197 row inputs
   * - aim 20 ps, core inputs seen 25 ps late
     - -4.5 ps, +9.4 ps
     - -7.3 ps on 6 endpoints, hold +11.2 ps

The sign-off's heavier extraction puts the mean clock arrival, from which the
input budgets count, about 21 ps later than the flow's, so inputs that the
flow met by a few ps missed at sign-off. The eco stage now sees the row,
ingress and egress inputs 25 ps later than the constraints give them, and the
final stage times the constraints as written. On the committed layout the
flow's one miss is the loop from slice 6's ``ring_tx_tag[6]`` through its
ring stop into ``ring_tx_ready`` (-4.5 ps), whose top part is three gates
after the slice's own 566 ps. The sign-off's six are the western storage
half's merged word into the egress entry, a crossing of about 400 um that
its extraction reads heavier than the flow's. Sign-off timing ran as
``signoff run signoff/nba_top.toml --only slack,electrical``, which also
passed every electrical limit.

Router markers against fixed shapes
-----------------------------------

The sign-off's router check counts pairs of fixed shapes, which the flow's
gate had left out. On the first clean route it found three kinds of marker:

- every top wire ended on the inner end of a 0.084 um slice pin, where its
  line-end keepout met the slice's own wiring in the abstract (about 2,300 in
  one strip of the die). The slice's pins now reach 0.288 um in;
- the pins on the notch's walls and ceiling touched the notch, which the check
  counts as an obstruction (1,260). They now stand 0.096 um inside;
- over slice 3 the grid generator drew single V6 columns on top of a narrower
  array's edge columns (208). Arrays that lie inside a wider one of their net
  are removed after the grid is built.

The flow's routing gate now counts fixed pairs as the sign-off does, and reads
0 at both levels. The sign-off's own routing check, run alone on the final
layout and stopped for time after the first strip of the die (x under
161 um), still marked 695 faults there, 690 of them line-end keepouts on M5
at the inner ends of slice 0's and slice 1's pins (y 113.148 um). It reads the
wires back from the DEF, and there a top wire runs to the pin's inner end,
which the flow's database check does not mark. The longer pins did not cure
that. The longer pins took the slice's north-edge VDD rails off
their straps' vias, and the slice's drop at sign-off rose to 1.27%, so VDD
now has M3 stitches like VSS.

Slew
----

The first sign-off timing of this layout found three test-enable pins of
ring-stop clock gates 8 to 34 ps over the 320 ps slew limit, on a wire that
the sign-off's slow extraction reads about a fifth heavier than the flow's
(287 ps in the flow). The eco stage's margins cover that. A margin in the
route stage instead added 264 repeaters and took global routing to -68 ps, so
it was taken out again.

Checks on the final layout
--------------------------

Both routed netlists are proved equal to their RTL (``make equiv-top``, 15 s),
all eight chains shift (9,634 and 9,635 cycles, ``make scan-top-check``), and
no control output of the routed top is unknown after reset
(``make four-state-netlist-check``).

::

   flat: func ss setup WNS -13.1 ps at u_slice_1/u_row_stager.row_data_q[92]$_DFF_P_/D
   flat: func ff hold WNS 2.9 ps at egress_data[241]
   flat: func ff hold inside the slices WNS 10.4 ps at u_slice_0/u_systolic.x_register[7]$_DFF_P_/SI
   flat: shift ss setup WNS 435.3 ps at u_clock_reset.u_cfg_sync.first_stage$_DFF_P_/D
   flat: shift ff hold WNS -2.3 ps at axil_rdata[18]

Flat timing misses on a row input of slice 1 by 13.1 ps and, in shift mode,
on hold at ``axil_rdata[18]`` by 2.3 ps. The top timed with the slice's views
meets both. Why the two differ was not examined. The RC fit reads the wire
table 11.9% low on nets over 20 um (M2 17.4%, M6 15.1%), and the global-route
estimate was 64.4 ps pessimistic (-68.9 ps against -4.5 ps extracted).

The committed layout went through the sign-off command's timing and
electrical checks, and its IR drop check run alone:

::

   OPEN  ir           1 of 2 items passed, 1355 s
           fail drop/VDD: 2.2844 % (at most 2), 16 mV at clkbuf_leaf_4__14853_ (417.528, 100.71)

VSS stays within the 2% share, and VDD misses it in the band above the notch
under slice 3. The cause was not examined. That check took 23 minutes and
stayed under 15 GB. Its whole run was not repeated, because the command's
own process outgrows the machine's memory (run top-signoff-2).
