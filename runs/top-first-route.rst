Top, first placed and routed layout
===================================

The top was placed at full size on its notched outline (935.280 x 404.460 um,
notch 233.712 x 67.500 um under slices 3 and 4, slices at y 112.86 um with
11.664 um channels, odd positions mirrored and moved 24 nm so that their M5
pins land on the top's tracks).

Placement
---------

With the constraints as first written, placement reported -997.6 ps at SS.
Every failing path was a scan path in func mode, for example slice 7's
``scan_out`` to the ``scan_out[7]`` pin on the west edge, 800 um away:

::

   Startpoint: u_slice_7 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[7] (output port clocked by core_clk)
                                   -1051.93   slack (VIOLATED)

With ``scan_en`` held low no register samples a scan input, and the scan
outputs carry no functional data, so the func constraints now set the scan
ports and the slices' scan inputs false, each with its reason. The top bench
drives ``scan_in`` at random in every functional run and checks every output,
which shows the exception true.

With the scan paths set aside, the first RTL still missed by 54.9 ps: the
central reset synchronizer gated ``ld_valid`` of the far slices 440 um away,
the collector's round-robin grant was too deep (-24 ps), and clock-gate
enables in the distribution depended on the slices' ``ld_ready`` (gating checks
missed by up to 115 ps after the clock tree). The RTL now gives the
distribution nodes a local reset register, registers the collector's slot
selects with its grant, and loads late-ready stages through pointers.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First RTL
     - Current RTL
   * - placed WNS, constraints as given
     - -997.6 ps
     - +20.3 ps
   * - placed WNS, scan paths set aside
     - -54.9 ps
     - (no longer needed)
   * - WNS after the clock tree
     - -82.8 ps (scan set aside)
     - -52.8 ps (``row_open[7]`` output)
   * - cells synthesized
     - 28,096
     - 25,978

Routing
-------

The first detailed route stopped after one round with 46,400 violations
(10,690 shorts and 10,396 end-of-line faults on M6, and more on M4, M2 and
V6), almost all at the slices' south edges. The slice's abstract blocked M1 to
M6 over its whole outline, its own pins included, and 23 nm beyond its edge. A
scratch route with an abstract written with edge detail fell to about 2,000
violations by its sixth round and levelled off. The slice flow's abstract is
the fix that follows; until then the top has no clean route, no extracted
netlist and no GDS.

After the clock tree the worst paths are the row outputs that pass from a
slice straight to the north pins (``row_open[7]`` -52.8 ps, ``row_credit[7]``
-48.7 ps): the slice's own budget for them (375 ps) assumed its registers see
the clock at the top's mean arrival.

Not run on the top: the sign-off command beyond the early check, IR drop,
equivalence, flat timing.
