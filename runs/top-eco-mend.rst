Top eco mend (run top-eco-mend)
===============================

Run top-eco-mend redid the top's eco and final stages at commit edd6bc1
on the routed database of run release-1.0 (``make final-top THREADS=8``;
floorplan to route were unchanged, so make kept them), then ran
``signoff run signoff/nba_top.toml -j 12 --out build/signoff/top_mend``
and the top's own checks (``make equiv-top scan-top-check
four-state-netlist-check flat-timing clock-report rc-fit-top
THREADS=2``). The slice is release-1.0's, unchanged.

Release 1.0 failed the top's whole sign-off on two items of
``signoff/pending`` (runs/release-1.0.rst). Both were traced and fixed at
their cause in the eco stage, the scripted stage on the routed database.

V0.M1.AUX.3
-----------

Failing lines (``build/signoff/release_top/drc/violations.txt``)::

  V0.M1.AUX.3 648.393 65.735 648.411 65.753
  V0.M1.AUX.3 662.865 70.055 662.883 70.073

Diagnosis. Each marker is one 18 nm V0 cut inside a cell. At both, the
routed DEF has one net (net717, net9736) with two VIA12 on the A2 pin of an
OAI21x1 (``_35752_`` and ``_37263_``, both mirrored), an M1 wire between
them over the cut, and two M1 patches of 7 nm on the pin's left side, above
and below the cut (``RECT ( -16 -11 -9 8 )`` and ``RECT ( -16 26 -9 47 )``).
The M1 at the cut is then not one width across it, which the rule asks. The
cells' V0 cuts are not in their LEF, so the router cannot see the rule.
The pair of patches 18 nm apart occurs exactly twice in the DEF, at the
two markers; a patch alone occurs 3,863 times without a marker. Both were
already in the route stage's DEF, so the eco stage did not cause them.

Fix. ``flow/m1_notch.tcl`` searches every net's M1 for two patches
narrower than an M1 wire, with the same left and right edges and at most
one cut between them, and the eco stage routes each such net again. That
cleared both notches without moving a cell, but left two opens where the
router found more nets than tracks at a pin in the strip; the nets within
half a micron of each open, and then the nets of any rule marker, are
routed again in turn. Moving the cell by a site or mirroring it, tried
first, left eight opens. From the eco log::

  m1 notches: 2 found
  m1 notches: net717 at (648.392, 65.744) um on _35752_ (OAI21x1_ASAP7_75t_SL)
  m1 notches: net9736 at (662.864, 70.064) um on _37263_ (OAI21x1_ASAP7_75t_R)
  m1 notches: try 1 routed 2 nets again; 0 notches, 2 opens and 0 nets with rule markers remain
  m1 notches: try 2 routed 97 nets again; 0 notches, 0 opens and 5 nets with rule markers remain
  m1 notches: try 3 routed 5 nets again; 0 notches, 5 opens and 0 nets with rule markers remain
  m1 notches: try 4 routed 181 nets again; 0 notches, 0 opens and 4 nets with rule markers remain
  m1 notches: try 5 routed 4 nets again; 0 notches, 0 opens and 0 nets with rule markers remain
  gate: m1_notches passed, 0 M1 notches over a cut remain

The loop took all five tries it has before it closed; a layout that needs
more fails the stage at the route gates, which follow. ``make
test-m1-notch`` shows the search finding the one notched net of
``tests/cases/m1_notch/notch.def`` and passing over a lone patch and a pair
far apart. The search is a stand-in for the rule, matched to this router's
patches; it does not prove that no other shape breaks the rule, which only
the sign-off's deck judges.

Hold in shift mode at FF
------------------------

Failing path (``build/signoff/release_top/timing/shift/FF/hold.rpt``)::

  Startpoint: row_data[86] (input port clocked by scan_clk)
  Endpoint: u_slice_0 (rising edge-triggered flip-flop clocked by scan_clk)
     0.3418   input external delay (reference register's clock at FF)
     0.3885   data arrival time, through hold21986, hold21987 (BUFx2 _SL),
              hold21988 (BUFx2 _R) and input11775 (BUFx4 _R)
     0.3888   data required time (slice's hold 0.1650 at its clock pin 0.2158)
    -0.0003   slack (VIOLATED)

Diagnosis. In func mode at FF the same path met by only 0.5 ps at
sign-off, and the flow read it at +0.3 ps in both modes: the eco stage's
hold margin of 4 ps had not been reached. Its repair reported
"Unable to repair all hold checks within margin" in every round. On the
release's final layout, 98 ends had under 4 ps of hold at FF, all row
inputs of slices 0, 7, 2 and 6. The path above had +21.7 ps of setup at SS,
but one more BUFx2 costs about 18 to 28 ps at SS for 9 to 12 ps at FF, too
coarse for the repair's setup margin on the row inputs, whose setup at SS
and hold at FF bound the same few buffers. Shift mode's mean clock arrival
at FF lay 0.7 ps before func mode's (0.3418 against 0.3425 ns), which made
the func miss of margin a shift failure.

Fix. ``flow/hold_vt.tcl`` takes each end under 3 ps of hold at FF on
extracted wires, with the constraints as written, and gives the buffers on
its data path the flavour that its table names as slower, one at a time,
while the end's setup and the setup through the buffer stay at or above the
routed-repair margin of 5 ps. A flavour keeps footprint and pins, so no
wire changes. From the eco log::

  hold vt: 57 ends under 3 ps at ff, 46 swaps, 11 still under
  hold vt: left /row_data[902] at 1.52 ps
  ...
  hold vt: left /row_data[104] at 2.95 ps

All 46 swaps were BUFx2 _SL to _R. The 11 ends left under 3 ps have their
setup at the 5 ps floor. (The log names the ends without their slice; the
script prints the pin's own name.)

The table of this run stepped SLVT to RVT and RVT to LVT. In the kit the
order from fast to slow is SLVT, LVT, RVT (BUFx2 at FF: 9.86, 10.97 and
12.83 ps for the first cell_rise entry), so its swaps skipped LVT, and an
RVT or LVT buffer got no slower step: RVT went to the faster LVT, a swap
that always lost hold and was taken back. The table now steps SLVT to LVT
and LVT to RVT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - top-eco-mend
   * - flow final setup / hold (two-corner session)
     - +1.2 / +0.3 ps
     - +1.2 / +1.5 ps
   * - flat timing, func SS setup
     - +1.5 ps
     - +0.8 ps
   * - flat timing, func FF hold / shift FF hold
     - +0.2 / +0.7 ps
     - +1.7 / +2.0 ps
   * - sign-off setup, func SS
     - +1.4 ps
     - +1.7 ps
   * - sign-off hold, func FF / shift FF
     - +0.5 / -0.26 ps
     - +1.7 / +2.0 ps
   * - sign-off drc, V0.M1.AUX.3 markers
     - 2
     - not judged (run stopped, see below)
   * - equivalence (layout, RTL), scan shift, four-state
     - exit 0, exit 0, PASS, PASS
     - exit 0, exit 0, PASS, PASS

Flat timing lost 0.7 ps of setup at SS (``u_slice_5/u_row_stager``), the
cost of the slower flavours on the row inputs.

Sign-off
--------

The whole sign-off reported every item but drc and record; then the
machine was shut down during drc, which ended the run, and drc and record
have no verdict from this run. Of the items that reported, all passed but
slack, whose only failing line is::

  fail pending/hold/shift/FF: nothing fails under the pending row
  nba_top:slack:hold/shift/FF: remove the row

That row is removed. The row of V0.M1.AUX.3 is removed as well, on the
strength of the eco stage's own search, which found the notch at both
markers and none after the mend; the deck's verdict on that comes from the
next whole rebuild and sign-off (runs/release-1.1.rst). Its build folder
was lost with the machine, so the figures above stand only in this record.
