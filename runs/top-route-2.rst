Top, clock tree closed and the strip above the notch
====================================================

After the clock tree the top missed by 31 ps on ``row_credit[0]`` and
``row_open[0]``, and by 72 ps on the egress stage's clock gate enables
(``egress_ready`` input). Both had one cause: the top's tree clocks its own
registers at about 556 ps, its clock gates about 100 to 200 ps earlier, and
the slices' registers up to 130 ps later (slice pins at 247 to 298 ps plus the
slice's own 310 to 370 ps).

- The slice's row outputs passed from a reset mask with 207 ps inside the
  slice. They now come straight from their own registers, which take the
  reset one cycle ahead, and the slice budget leaves 169.6 ps inside (118 ps
  used).
- The egress stage now takes turns by pointer, and a late-ready stage loads
  its free entry whenever it has room, so neither ``egress_ready`` nor a far
  input valid reaches a clock gate enable.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Before
     - After
   * - placed WNS
     - +0.3 ps
     - +22.9 ps
   * - WNS after the clock tree
     - -31.2 ps (``row_credit[0]``), -71.8 ps with the egress gate
     - -0.03 ps (``row_data`` into slice 0)

Routing
-------

Global routing left 18,142 gcell edges over the adjusted capacity (by 23,804
tracks, all within the raw capacity), and every one of them in the strip
above the notch between x = 450 and 550 um, where the strip is 45 um tall.
The collector's group storage sits there (4,993 cells around (530, 75) um),
and its 16-to-1 selection of 256-bit groups meets the ring, the distribution
and the result paths that cross the notch. Repair on the global routes left
-154.1 ps (distribution node 45, whose wires detour round the jam). The
detailed router fell from 25,777 violations to 791 in eight rounds and then
stalled, all of them in the same place (532 shorts, 301 spacing faults, 138
against fixed shapes, mostly on M2 and M4).

Four placements were tried in scratch folders and judged at global routing:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed WNS
     - WNS after tree
     - Global routing
   * - as committed
     - +22.9 ps
     - -0.03 ps
     - 18,142 edges over, -154.1 ps after repair
   * - routability-driven
     - +25.1 ps
     - +0.2 ps
     - 28,831 edges over, -44.6 ps after repair
   * - collector storage padded by 8 sites a side
     - +23.7 ps
     - +0.2 ps
     - 35,175 edges over, -54.8 ps after repair
   * - collector storage in a region east of the notch
     - -70.7 ps
     - -62.4 ps
     - failed: 2,965% demand at the notch's north-east corner
   * - as above, with the egress stage on the wall and node regions
     - +27.3 ps
     - -30.3 ps
     - failed: 2,819% demand at the same corner

Moving the storage east of the notch takes its wiring out of the 45 um strip,
but every wire from it to the western slices then turns round the notch's
north-east corner, where the global router found no capacity. Spreading the
storage in place did not reduce the overflow. The strip needs fewer wires
across it, which is an RTL and floorplan change (for example splitting the
group storage between the two sides of the notch, so that only whole groups
cross it). That is the next step for the top.

Flat timing
-----------

``make flat-timing`` timed both routed netlists as one, with the top's SPEF
and each slice copy's SPEF read by path, in a session for each mode and
corner. 89 drivers stayed without parasitics; which ones was not looked at.

::

   flat: func ss setup WNS -79.9 ps at u_slice_5/u_sequencer.u_load.beat[146]$_DFFE_PP_/D
   flat: func ff hold WNS 6.5 ps at u_collector.g_slice[1].g_entry[1].g_slot[3].stored[3]$_DFF_P_/SI
   flat: func ff hold inside the slices WNS 10.0 ps at u_slice_0/u_sequencer.u_result.res_data[3]$_DFFE_PP_/SI
   flat: shift ss setup WNS 420.9 ps at u_clock_reset.u_cfg_sync.first_stage$_DFF_P_/D
   flat: shift ff hold WNS 6.5 ps at u_collector.g_slice[1].g_entry[1].g_slot[3].stored[3]$_DFF_P_/SI

The functional setup miss is the top's own (-79.8 ps on its slice views). Hold
inside the slices is the same +10.0 ps as in the slice alone, so the slice's
6 ps hold margin is kept. In functional mode flat timing also times the top's
last scan segment into each slice's first chain register, which the slice's
abstract view leaves out: -298.4 ps at SS into slice 0. With ``scan_en`` low
no register takes that input, and in shift mode the same path has 3.6 ns to
spare. Shift mode first stopped on the reset pins, which had no arrival in the
shift constraints; they now have one.
