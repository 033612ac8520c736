Layout of the mended RTL (run rtl-mend-layout)
===============================================

Two RTL faults were mended after release 1.1: the row stager took a beat
without credit that was sampled at the edge driving a credit, and a START
that met a one-cycle core reset set ERROR.ABORT and then ran. The hold
padding's flavour table was put in the kit's order at the same time. Both
levels were laid out again in the working build, at 8 threads, with a
pending file of loose flow rows so that every stage reported its figures
instead of stopping. Five passes decided the changes below; the release
run (release-1.2) then rebuilt everything from a clean clone.

Slice: the credit count on the port register
--------------------------------------------

The first mend counted credits from ``credit_out_q``, the register that
drives ``row_credit``. The slice's routed setup fell from +11.7 ps to
-5.6 ps, at its two row outputs::

  row_open    -5.58
  row_credit  -0.23

The new load pulled the port register away from its pin. ``credit_q``
holds the same credit and differs only in the cycle before a reset, whose
next edge clears the count, so the count now takes it. The slice then
routed at +10.4 ps setup and +10.5 ps hold.

Top: slice outputs sized for 4 fF
---------------------------------

On that slice the top's route stage read -38.7 ps, and its eco stage
stopped at -3.1 ps on extracted wires. The worst extracted path ran from
slice 6's ``ring_tx_valid`` to the hop register of stop 6::

  333.97 ^ u_slice_6/core_clk (nba_slice)
  961.15 ^ u_slice_6/ring_tx_valid (nba_slice)     slew 156.98 ps, 18.49 fF
  -46.03   slack (VIOLATED)

The slice's constraints loaded every output with 4 fF. On the top's
extracted layout the nets from the slices' outputs carry:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Median
     - 90th percentile
     - Largest
   * - ``ring_tx_data`` (2,048 pins)
     - 14.3 fF
     - 21.4 fF
     - 31.3 fF
   * - ``ring_tx_tag``, ``ring_tx_valid``
     - 11.7 fF, 3.0 fF
     - 20.3 fF, 18.4 fF
     - 23.4 fF, 18.4 fF
   * - ``res_data``, ``res_valid``, ``res_user``
     - 6.9 fF
     - 12.0 fF
     - 16.6 fF
   * - ``ld_ready``, ``row_open``, ``row_credit``
     - 6.2 to 9.7 fF
     -
     - 15.3 fF
   * - ``sts_*``
     - 2.5 to 2.9 fF
     -
     - 5.7 fF

1,329 slice pins had over 100 ps of slew at the top. The slice now loads
its ring outputs and ``scan_out`` with 22 fF, its results, ``ld_ready``
and row outputs with 12 fF, and its status with 6 fF. Its figures after
that change:

.. list-table::
   :header-rows: 1

   * - Slice stage
     - Setup
     - Hold
   * - placed
     - +36.9 ps
     - +17.9 ps
   * - clock tree
     - +20.3 ps
     - -0.20 ps
   * - global route
     - +6.2 ps
     - +6.6 ps
   * - routed, extracted
     - +8.6 ps
     - +8.3 ps

The clock-tree stage's hold miss is a scan path between two ring_tx entry
registers: hold repair left +6.1 ps, and evening out the tree afterwards
took it to -0.20 ps. It stands in ``signoff/pending`` with that figure.
The slice's sign-off on this layout passed (setup +8.57 ps, hold +8.25 ps),
as did its equivalence, scan shift and four-state checks. Its SLVT share
is 21.2% placed and 17.2% final.

Top: figures on the new slice
-----------------------------

.. list-table::
   :header-rows: 1

   * - Top stage
     - Before the loads
     - After
   * - placed
     - +47.0 ps
     - +39.4 ps
   * - clock tree, setup and hold
     - -2.1 ps, +0.4 ps
     - +0.05 ps, +8.3 ps
   * - global route, setup and hold
     - -38.7 ps, -9.8 ps
     - -28.6 ps, +0.4 ps
   * - eco rounds, extracted
     - -3.1 ps, +1.1 ps
     - +3.8 ps, +4.0 ps
   * - final, extracted
     - not reached
     - +7.5 ps, +3.0 ps

The route stage's worst ends are now inputs into the slices (``ld_data[43]``
of slice 4 at -28.55 ps, row inputs of slice 1 to -22.75 ps). Its
global-route estimate lies 9.6 ps from the extraction after detailed
routing (-28.6 against -19.0 ps), and every layer of the wire table is
within 10% (M6 +3.4%), so ``make rc-fit-top`` passes without a row.
The top's SLVT share is 8.8% placed and 23.1% final.

The notch mend
--------------

The eco stage's M1 notch mend, which had routed each notched net again,
failed on every pass of this layout:

.. list-table::
   :header-rows: 1

   * - Mend
     - Result
   * - route the notched net, then the nets near each open (as in release 1.1)
     - alternated between one notch and one to three opens; 3 opens after
       5 tries
   * - route the nets of every earlier try again as well, and move a
       notched cell by one free site
     - the notch stayed; no site next to the OAI21x1 was free
   * - the same, with up to four free sites and 8 tries
     - the notch stayed; the cells that abut it on both sides are 8 sites
       wide
   * - move each notched cell first, pushing the cells that abut it, then
       route, for up to 12 tries
     - the first notch cleared, but try 3 brought another, which stayed
       through try 12
   * - also move the cell of a notch that a try brings, once
     - clean at try 5

The mend and the hold padding now form a stage of their own (``mend``),
which reads the eco stage's repaired layout, so that they rerun in minutes.
From the mend log::

  m1 notches: moved _37843_ by -0.054 um with 1 abutting cells
  m1 notches: try 3 routed 667 nets again; 1 notches, 0 opens and 2 nets with rule markers remain
  m1 notches: moved _29035_ by +0.054 um with 1 abutting cells
  m1 notches: try 5 routed 674 nets again; 0 notches, 0 opens and 0 nets with rule markers remain
  hold vt: 20 ends under 3 ps at ff, 20 swaps, 0 still under

The padding now steps SLVT buffers to LVT (``BUFx2_ASAP7_75t_SL ->
BUFx2_ASAP7_75t_L``), and left no end under its 3 ps target.

Not run here
------------

The top's sign-off, equivalence, scan, four-state and flat-timing checks
were not run on these passes. They ran in run release-1.2.
