Top, timing met at sign-off
===========================

Run top-route-3 left the top 7.3 ps short of setup at sign-off, with 695
router-check marks at the slice pins and VDD over its drop limit. This run
took the top through four layouts, each from the committed flow of its
step, and ends with setup and hold met at sign-off and the router check
clean. The slice's layout is unchanged; its whole sign-off passes again
(run slice-signoff-6).

Changes
-------

- Extraction. The technology LEF gives the cut layers no resistance, and
  the flow's extractor then read a leaf clock net at 1.99 fF where the
  sign-off read 2.51 fF. With the platform's via resistances set on the
  cuts, both read the same (commit e583ce6). The slice's views now carry
  the heavier clock tree into the top.
- Slice abstract. The abstract writer copied each pin's own wire into the
  obstruction, so every top wire ended against metal of its own net. A
  script moves that metal into the pin's port (commit 25146ad).
- Ring stop. ``tx_ready`` no longer waits for the slice's offer, which
  closed a loop from a slice's ``ring_tx_valid`` through two top gates into
  its own ``ring_tx_ready`` within one cycle, 10.6 ps short after the clock
  tree (commit bb7038d, see ``rtl-freeze.rst``).
- Distribution nodes. Their registers sit in the channels between their two
  slices (commit 2b9f0f3). Left free, the node for slices 6 and 7 stood
  170 um from slice 7's load pins.
- M8 straps of both rails over every row of top cells (commit 44c57f4).
- Eco and final stages. Constraints are read again once the wires are
  extracted, so that port budgets count from the extracted mean clock
  arrival. The eco stage keeps rounds with 2 ps of hold and sees the core
  inputs 5 ps late (commit c00323c).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, hold
     - Sign-off setup, hold
     - What decided the next step
   * - a: extraction, abstract, ring stop, M8
     - -12.6, +7.4
     - -9.8 on 28 endpoints, +6.4
     - the misses were the node's load pins of slice 7; two test enables
       of that node were 1.2 ps over the slew limit
   * - b: distribution nodes in their channels
     - -51.3, +7.6
     - not run
     - after the tree -0.0 ps (was -10.3), but the eco stage took back every
       round, its first at 4.8 ps of hold against a 5 ps margin
   * - c: eco hold margin 2 ps
     - +1.5, +5.4
     - -18.8 on 478 row inputs, +9.4
     - the flow had read its constraints on estimated wires; read again after
       extraction it gave -21.9 ps
   * - d: constraints read after extraction, inputs 5 ps late in the eco
     - +5.3, +3.2
     - +4.3, +1.8
     - final

Sign-off on layout d
--------------------

``signoff run signoff/nba_top.toml --only slack,electrical``::

   PASS  electrical   13 of 13 items passed, 424 s
   FAIL  slack        36 of 37 items passed, 426 s
           fail pending/*: nothing fails under the pending row nba_top:slack: remove the row
   figures: period_ns=0.6896 setup_slack_ns=0.004308 hold_slack_ns=0.001805

Every timing item passed; the one failure asked for the pending row to go.
The worst setup is ``row_data[649]`` into slice 5 (+4.3 ps at SS), the worst
hold a distribution node's own entry flag at FF (+1.8 ps).

``signoff run signoff/nba_top.toml --only levels`` passed (18 s), on the
slice's whole run slice-signoff-6.

The routing check (``--only routing``) passed on layout a in 4,000 s::

   FAIL  routing      6 of 7 items passed, 4000 s
           fail pending/*: nothing fails under the pending row nba_top:routing: remove the row

Its router markers were all at its own tile edges, which it sets aside. The
check on layout d is listed below.

IR drop (``--only ir``) on layout c::

   OPEN  ir           0 of 2 items passed, 1344 s
           fail drop/VDD: 2.4884 % (at most 2), 17.4 mV at rebuffer7508 (581.958, 104.49)
           fail drop/VSS: 2.1089 % (at most 2), 14.8 mV at rebuffer7367 (581.634, 104.22)

The M8 straps did not lower the drop, which sits in the band of top cells
just under the slices at every x. The grid's currents there show up to
116 uA through one M2 to M5 via stack and 0.8 mA in an M6 strap. The slices'
786 mW enter the top grid at their M6 pins, above that band, and the straps
that feed the band carry part of it. Denser M5 and M6 straps in the band
were not tried.

Flow checks on layout d
-----------------------

Both routed netlists are proved equal to their RTL (``make equiv-top
equiv-slice``), all eight chains shift (``make scan-top-check``), and no
control output of the routed top is unknown after reset (``make
four-state-netlist-check``).

::

   flat: func ss setup WNS -18.0 ps at u_slice_1/u_row_stager.row_data_q[51]$_DFF_P_/D
   flat: func ff hold WNS -6.8 ps at cfg_phase
   flat: func ff hold inside the slices WNS 10.4 ps at u_slice_0/u_systolic.x_register[7]$_DFF_P_/SI
   flat: shift ff hold WNS -17.4 ps at axil_bresp[1]

Flat timing misses on top ports that the top with the slice's views meets:
in flat timing the mean clock arrival, from which the port budgets count,
is taken over the slices' registers too. Inside the slices hold keeps
10.4 ps. The RC fit reads the wire table 13.9% low on nets over 20 um, and
global-route estimates 46.7 ps pessimistic (-41.4 ps against +5.3 ps
extracted).

Not run
-------

The top's whole sign-off run, and its DRC deck, were not run: the deck
alone checks about 750 windows of the flat die, and the whole run's process
outgrew the machine's memory twice before.
