Fitted wire tables and the flow's extraction
============================================

Until these runs every stage estimated wires with the platform's table,
and the flow timed its routed layouts with the layout tool's own
extraction. The table read the slice's M3 10.1% low and four of the top's
layers 11.8% to 54.2% low against extraction (runs slice-signoff-6 and
top-route-4). The global-route estimate of the top read 60.7 ps worse than
its extraction, and the eco stage carried 20 to 25 ps of setup margin
because the flow's extraction and the sign-off's disagreed.

Cause and fix
-------------

The layout tool's extraction read the slice's long nets with a median of
14.4% more capacitance than OpenRCX with the sign-off's settings. No
option of its own brought the two together. The flow now extracts with
OpenRCX as the sign-off does: the kit's rules, process corner 0, and the
cut resistances of the platform's set-up (``extract_signoff_like`` in
``flow/common.tcl``). On that extraction the flow's timer gave the same
clock arrival as the sign-off's (126.96 ps against 126.9 ps at a slice
leaf) and the same slice WNS.

``scripts/rc_fit.py`` then fits each level's table against that extraction
of its routed layout, and every stage reads the result from
``flow/rc/``. The slice's table was fitted on an earlier routed slice of the same flow,
whose database was lost with its machine, and the top's on run
top-closure-stock.

Figures
-------

``make rc-fit-slice`` on run slice-closure-1 (commit 25f741b) and ``make
rc-fit-top`` on run top-closure-1 (commit 6fe343c, the tree from the data
flow). Error is the median
of estimate over extraction minus one, on nets over 20 um that run mostly
on the layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - M1
     -
     -
     - -54.2% (10 nets)
     - -1.5% (8 nets)
   * - M2
     - -7.2%
     - -0.5%
     - -12.7%
     - -5.4%
   * - M3
     - -10.1%
     - +1.3%
     - -6.5%
     - -7.2%
   * - M4
     - -0.6%
     - +0.9%
     - -11.8%
     - -4.7%
   * - M5
     - -9.3%
     - -0.0%
     - -1.9%
     - -4.1%
   * - M6
     - +2.2%
     - +1.0%
     - -21.2%
     - +8.2%
   * - M7
     -
     -
     - +2.6%
     - +4.3%
   * - clock nets
     -
     - +11.0%
     -
     - +17.4%

Resistance reads within 0.1% on every layer at both levels.

.. list-table::
   :header-rows: 1

   * - Setup WNS
     - Slice
     - Top
   * - global route, repaired
     - +7.0 ps
     - -42.2 ps
   * - detailed route, extracted
     - +11.2 ps
     - -13.8 ps
   * - apart (15 ps allowed)
     - 4.2 ps
     - 28.4 ps
   * - final in the flow
     - +11.7 ps
     - +1.0 ps
   * - at sign-off, timing checks alone
     - +11.7 ps (run slice-closure-1)
     - +2.9 ps (run top-closure-1)

The slice's flow and sign-off now agree to the tenth of a ps. At the top
the global-route estimate still reads 28.4 ps pessimistic, which stays in
``signoff/pending``. Three attempts have narrowed it: the fitted table
(60.7 ps to 28.4 ps), the default routing rule on clock nets, whose
doubled spacing the table could not know (the top's clock nets read 27%
high with it and 17% without), and, in a probe of an earlier flow, the
estimate drawn from the extraction rules (30.0 ps, run top-grt-estimate).
What is left lies on a few paths into the slices (ring inputs of slice 7
and the control stage of port 7) whose global routes take long detours
through the strip.

The top's M6 after the change of tree
-------------------------------------

The flow went back to the tree builder's tree for the top
(``runs/top-closure.rst``). On that layout the same table reads M6 15.7%
high (4,122 nets), with every other layer within 7.2% (run
release-1.0-try-1, the first attempt at the release, which stopped at
this check). The strip's M6 buses take their spacing from the repair and
routing that the table itself steers, and the fitted M6 capacitance moved
with each layout: 0.257 fF/um (run top-closure-stock, platform table),
0.227 (run top-closure-1) and 0.199 (run release-1.0-try-1).

A fourth run (top-closure-refit) placed and routed the top again with the
table refitted on the builder's layout. Its table held: M2 to M7 read
within 3.3%, and M1 -17.6% on its 3 nets. But the final flow timing fell
to -7.2 ps setup and -1.1 ps hold, and the global-route estimate moved to
38.8 ps from extraction, so the release keeps the first table and lists
M6 in ``signoff/pending`` (row ``rc_fit_nba_top``, +15.7%).
