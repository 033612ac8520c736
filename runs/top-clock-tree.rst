Top clock tree from the data flow
=================================

Until this run the top's clock tree was one call of the tree builder with
buffer lists. It gave 535 to 607 ps of insertion at SS and 70 ps of spread
over the top's 11,831 registers, and the slices' register means lay 21 ps
apart (run clock-trees). These runs built a tree from the data flow
(``flow/top/cts_designed.tcl``, doc/plan.rst, Clock trees): a root at the notch
ceiling, a repeated trunk along the strip to a tap under each slice's
clock pin, and for each slice a column of the top's own sinks hung on the
same tap, balanced against the slice's registers.

Four structures were tried on the same placement. A and B are probes
on a copy of the placed database with the platform's wire table. C, D (run
top-closure-1, the flow at commit 6fe343c) and the stock tree (run
top-closure-stock) went through the whole flow to the final stage, with
the flow gates let through by a scratch list so that each reached its end
(OpenRCX extraction, flow's own timing).

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - After the tree, setup / hold
     - Final in the flow, setup / hold
     - What limited it
   * - stock
     - one builder call, no rule on clock nets
     - -0.6 / -3.0 ps
     - +3.7 / -12.2 ps
     - slices clocked up to 20 ps apart; hold on slice 0's row inputs
   * - A
     - trunk to a local root a column; clock gates on it, free registers
       behind a buffer
     - -28.0 ps
     - not run
     - top registers 631 to 796 ps: the builder does not balance gated
       nets against free ones when it is given the list of nets
   * - B
     - as A, every sink of a column on its root
     - -15.6 ps
     - not run
     - top registers 577 to 817 ps, the gated groups late
   * - C
     - trunk to the slices only; the top's sinks on one builder tree
       behind a chain of buffers at the port
     - -33.5 / +0.8 ps
     - -24.6 / +0.3 ps
     - the whole insertion is uncommon between a top register and a
       slice, so the 5% derate falls on about 700 ps; unrepeated, the
       trunk left the slices 100 ps late at FF (hold -39 ps)
   * - D
     - repeated trunk, a column head on each tap, free and gated roots
       in each column, balanced by buffers
     - -12.6 / +0.8 ps
     - +1.0 / +1.2 ps
     - port registers behind deep gates up to 47 ps from the mean
       arrival at sign-off, against 34.5 ps

In run top-closure-1 the balance loop put 28 buffers ahead of the free registers'
roots and 40 ahead of the column heads. Its last round read every column's
free and gated registers within 11 ps of each other and within 12 ps of
the slice's registers (``build/nba_top/cts.log``)::

    clock tree: round 9, column 0, free 726.3 ps, gated 723.3 ps, slice registers 735.3 ps
    clock tree: round 9, column 4, free 724.7 ps, gated 735.4 ps, slice registers 731.5 ps
    clock tree: round 9, column 7, free 718.0 ps, gated 727.3 ps, slice registers 729.5 ps
    clock tree: 28 buffers hold free registers back, 40 hold columns back

Insertion and spread
--------------------

``make clock-report`` on the routed layout of run top-closure-1, flat timing of both
levels, func mode:

.. list-table::
   :header-rows: 1

   * - Group
     - SS before (run clock-trees)
     - SS after (run top-closure-1)
     - FF before
     - FF after
   * - top registers, 11,831
     - 535.0 to 605.0 ps, mean 565.4, spread 70.0
     - 675.7 to 789.2 ps, mean 725.3, spread 113.5
     - 311.0 to 358.0 ps, mean 333.5, spread 47.1
     - 415.1 to 487.3 ps, mean 445.7, spread 72.2
   * - slice copies' registers, mean of each copy
     - 571.0 to 592.0 ps
     - 723.3 to 727.3 ps
     - 343.9 to 363.6 ps
     - 451.8 to 454.2 ps
   * - every core_clk sink, mean
     - 581.3 ps
     - 725.2 ps
     - 352.0 ps
     - 452.0 ps
   * - cfg_clk registers, 185
     - 562.0 to 594.0 ps
     - 764.0 to 768.9 ps
     - 334.9 to 362.4 ps
     - 467.2 to 473.2 ps

The slices now arrive within 4 ps of each other, and the mean over every
sink, from which the port budgets count, equals the mean of the top's own
registers. Insertion grew by about 160 ps, since the top's registers now
wait for the slices' own trees, and the spread over the top's registers
grew from 70 to 114 ps, because each column is balanced on its mean and
the builder's local trees below the roots keep their own spread.

Paths that moved
----------------

With the stock tree the final layout missed hold on slice 0's row inputs
(``u_slice_0/row_data[82]``, -12.2 ps at FF) and setup on slice 4's
(``u_slice_4/row_data[20]``, -8.2 ps during the eco rounds), because the
stock tree clocked the slices up to 20 ps apart while the row inputs'
budget is the same for each. With the balanced trunk the row inputs of
every slice sit within a few ps of each other. The worst path after the
tree moved to the distribution's ``ld_valid`` into slices 2 and 3
(-12.6 ps), which the route and eco stages close.

Outcome
-------

The sign-off's clock checks failed run top-closure-2 on port skew: 126 of
1,046 port registers stood more than 34.5 ps from the mean arrival, the
worst an egress pointer register 47.1 ps after it (``runs/top-closure.rst``).
Each column is balanced on its mean, and the local trees behind the
deepest clock gates stay late. Holding every gated group back to the
latest of its column took 781 buffers and left columns 2 and 5 about 70 ps
after their slices (setup -46.4 ps after the tree), so that run was
stopped. The flow keeps the tree builder's tree, and the designed tree
stays available as ``make TOP_TREE=designed``.

Not tried: a skew bound on the builder's local trees, moving the deepest
gates nearer their column head, or splitting the largest gated groups.
