First synthesis of both levels
==============================

Both levels were synthesized at full size from their first complete RTL, at
the slow corner with LVT as the main flavour, every register kept and the
SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate in the plan
     - Ceiling of the locked limits
   * - ``nba_slice`` (``ENGINES = 2``)
     - 37,350, then 39,490 after the port fixes
     - 8,138
     - 38,000
     - 76,000
   * - ``nba_top`` (slices as black boxes)
     - 27,698
     - 11,424
     - 18,000
     - 36,000

``ENGINES`` stays at 2. One engine is about 9,000 cells (32 multipliers, the
adder tree, the accumulator and its read registers), so a slice with one
engine would land near 30,000 and move away from the 38,000 estimate, and three
are ruled out by the egress balance.

The top is 54% over its estimate. A register costs about two cells on this
kit, and the top holds 11,424 of them: the collector's group buffers (5,512),
the ring stops (2,136), the distribution (1,618), the port stages (1,416), the
ingress (544) and the register block (193). Loading the wide registers through
clock gates instead of enable multiplexers took a first version from about
53,000 cells to 27,698, under the ceiling.

The slice's estimate of its layout missed the clock by 3 ps (0.4%), on the
reset-masked ``res_valid`` output. The placed slice met it with +16.5 ps (see
the runs table).
