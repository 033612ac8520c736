Top flow gates: window fitting and the clock estimate (run top-window-probe)
============================================================================

Two rows of ``signoff/pending`` let the top's flow gates pass below their
margins: after the clock tree (setup -0.7 ps against 5 ps, hold -1.7 ps)
and on global routes after repair (setup -9.2 ps, hold -7.6 ps). This run
tried three fixes on copies of the databases of run release-1.1 (commit
96d3c81), in build folders of their own, 4 threads each, and changed
nothing in the flow. None closes both gates; the flow stays as it was
and both rows stay.

The clock-tree gate
-------------------

Failing ends after the tree (``cts_setup_ends.txt``, ``cts_hold_ends.txt``)::

  u_slice_4/row_data[35] (nba_slice)   1112.15 1112.84   -0.70 (VIOLATED)   setup, SS
  u_slice_0/row_data[26] (nba_slice)    392.44  390.79   -1.65 (VIOLATED)   hold, FF

Diagnosis. Both are row inputs into a slice behind an input buffer and
three or four hold buffers, all BUFx2 of the regular flavour (28.4 ps at
SS, 11.5 ps at FF each). ``row_data[547]`` into slice 4 has five of them
and 16.9 ps of hold at FF with -1.0 ps of setup; ``row_data[26]`` into
slice 0 has four and -1.4 ps of hold with 12.4 ps of setup. The window
between the two is about 9.5 ps at FF, narrower than one buffer, so the
repair leaves one end a buffer over and the next a buffer under. Swapping
one buffer of ``row_data[547]`` in place gave:

.. list-table::
   :header-rows: 1

   * - Master
     - Setup, SS
     - Hold, FF
   * - BUFx2 regular (as built)
     - -1.0 ps
     - +16.9 ps
   * - BUFx2 low
     - +6.4 ps
     - +15.0 ps
   * - BUFx2 super-low
     - +10.4 ps
     - +14.0 ps
   * - BUFx5 regular
     - -6.9 ps
     - +19.4 ps

A flavour moves the delay about four times as much at SS as at FF, and a
size about 2.4 times, so the two together fit the window in fine steps.

Fix tried. ``flow/window.tcl`` (``close_windows``) takes every end under
the setup margin at SS or under a hold target at FF, tries each buffer on
its setup and hold paths in every size and flavour, and keeps the change
that raises the end's worse margin most, while the slack through the
buffer does not fall below the targets; then legalises and repeats. Called
at the end of the clock-tree stage with a hold target of 2 ps::

  window: flavours, 318 ends under setup 5 ps at ss or hold 2 ps at ff, 172 buffers changed, 146 still under
  window: sizes and flavours, 146 ends under setup 5 ps at ss or hold 2 ps at ff, 221 buffers changed, 4 still under
  window: round 1 legalised, setup WNS -0.63 ps, hold WNS 2.01 ps
  ...
  window: round 3 legalised, setup WNS 5.01 ps, hold WNS 2.01 ps
  gate: flow_slack_nba_top_cts passed, setup WNS 5.0 ps, hold WNS 2.0 ps

So the clock-tree gate is met without its row. A hold target of 5 ps left
116 ends under after the first round and -5.4 ps of setup.

The route gate
--------------

The global-route gate then failed outright. The route stage's hold repair
on global-route estimates found the same row inputs, now on faster
flavours, short by up to 32 ps at FF (slice 0's), and padded them with
buffers that setup repair could not pay for. Hold buffers are the sum of
the route stage's ``Inserted ... hold buffers`` lines:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Global-route estimate
     - Route-stage hold margin
     - Hold buffers at route
     - Gate: setup, hold
   * - release-1.1 (as built)
     - fitted table
     - 5 ps
     - 5,458
     - -9.2, -7.6 ps (passes through its row)
   * - with windows
     - fitted table
     - 5 ps
     - 6,074
     - -31.1, -6.7 ps
   * - with windows
     - fitted table
     - 2 ps
     - 6,559
     - -44.2, -10.3 ps
   * - with windows
     - extraction rules
     - 5 ps
     - 3,020
     - -32.9, +0.8 ps
   * - with windows
     - extraction rules
     - 2 ps
     - 2,997
     - -18.1, +1.4 ps
   * - release-1.1 (as built)
     - extraction rules
     - 5 ps
     - 3,273
     - -10.9, -0.5 ps

Diagnosis. The global-route estimate reads the clock tree late, and not
by the same share everywhere: on the release layout it puts the mean
clock arrival of the top's registers, from which the row inputs' budgets
count, at 727.0 ps at SS and 383.7 ps at FF, against 654.4 and 343.4 ps
on the placement estimate after the tree, while slice 7's clock pin moves
from 208.5 to 261.4 ps at FF. The row inputs' hold window thus moves by
more than the windows leave, and the stage repairs the estimate's error.
On the release's routed database, the same netlist timed three ways:

.. list-table::
   :header-rows: 1

   * - Wire model
     - WNS
     - ``u_slice_7/row_data[116]`` setup, hold
     - ``u_stop_7.hop_free`` setup
   * - fitted table (the flow's)
     - -9.2 ps
     - +7.4, -6.6 ps
     - -9.2 ps
   * - extraction rules (the layout tool's forecast)
     - -17.3 ps
     - +35.1, -1.4 ps
     - +17.3 ps
   * - extraction of the routed wires
     - -23.9 ps
     - +42.5, -10.7 ps
     - +43.1 ps

The rule-based estimate comes 6.6 ps from the extracted WNS, against
14.7 ps for the table, and reads the row inputs' setup within 8 ps; its
hold still misses extraction by 9 ps on that end. The route stage
repairing on it added about 3,000 hold buffers, against 5,458 on the
table, but still missed the gate's setup margin, on the egress buffer's
stored data (-18.1 ps at best) or, on the release's tree, by -10.9 ps.
The rule-based estimate also leaves the fitted table unread at global
route, which the flow's requirement on the wire table asks for, so it was
not taken.

Clock nets scaled in the estimate
---------------------------------

A third trial kept the fitted table and gave the clock nets their own
factors at global route. On the release's routed database the route
stage's estimate gave the 1,326 clock nets 1.295 times extraction's total
capacitance and 1.041 times its resistance (the biggest nets of the tree
up to 1.67 and 1.6 times). The estimate was written as SPEF, the clock nets'
capacitance scaled by 0.7722 and their resistance by 0.9608, and the file
read back at both corners:

.. list-table::
   :header-rows: 1

   * - Wire model
     - WNS
     - Mean clock arrival, SS / FF
     - Slice 7's clock pin, SS / FF
   * - fitted table
     - -9.2 ps
     - 748.6 / 396.6 ps
     - 352.8 / 268.5 ps
   * - fitted table, clock nets scaled
     - -18.5 ps
     - 674.3 / 356.2 ps
     - 305.6 / 230.8 ps
   * - extraction
     - -23.9 ps
     - 652.6 / 342.3 ps
     - 290.8 / 218.0 ps

So timed, the estimate lies 5.4 ps from extraction and the tree's
arrivals within 3 to 6%. In the route stage, though, the timer takes a
design whose wires come from a SPEF file for a routed one, and its repair
then changed only a few cells at a time: from the release's clock tree
the first setup pass stopped at -23.6 ps with 509 ends failing, and the
gate read -79.0 ps (with the window fitting of the clock-tree stage,
-49.2 ps). That way was dropped, and the scripts of this trial were not
kept in the project. A clock factor would have to enter the estimate
itself, which the layout tool's commands do not offer per net class.

The wire table refitted
-----------------------

Beside these, the top was laid out again from its floorplan with the
table that ``make rc-fit-top`` fitted on this release (M6 0.1987 fF/um in
place of 0.2566, the other layers moved by 10% at most), as run top-closure-refit had
done on an earlier flow. After the clock tree it read -0.1 ps setup and
+0.4 ps hold, and on global routes after repair -29.4 ps setup and
-27.4 ps hold, which fails the route gate even through its row; the run
stopped there. The table stays as it is, with M6 in ``signoff/pending``.

What stays open
---------------

Both rows stay in ``signoff/pending``. The clock-tree gate can be met by
fitting windows, but only with an estimate after the tree that agrees with
the routed one on the clock arrivals at the slices' pins; otherwise the
route stage undoes it. The next step is a clock-tree estimate that matches
extraction at both stages, which is the open global-route result, not a
further pass of repair.

Sessions
--------

Every session ran ``laypnr`` with 4 threads on copies of the release-1.1
build. The window trials ran ``make route-top`` in clones with
``flow/top/cts.tcl`` calling ``close_windows [stage_margin cts] 2 ss ff 4``
after its ``detailed_placement``; the estimate trials added
``set_extraction_rules_file $rcx_rules`` after ``source $rc_file`` in
``flow/top/route.tcl``, and the hold-margin trials changed that stage's
``repair_timing -hold -hold_margin``. The three-way timing read
``route.odb``, ran ``global_route`` with the route stage's layers and
adjustment, and timed it on the table, then with the rules file set, then
with ``route.spef`` read at both corners.
