Top clock tree, routing and GDS
===============================

The top was taken from placement to GDS by ``make route-top`` on the views of
the routed partition. Its GDS holds the partition's GDS four times, and the
banks stay empty (``fake.*``). Routing runs on M2 to M7 under the M8 and M9
grid.

Clock tree and bank clocks
--------------------------

The tree builder balances the partitions by the clock tree arcs of their
timing models. The two bank gates (one write ``ICG`` for the 16 ``wclk`` and
one read ``ICG`` for the 16 ``rclk``) are taken off the clock before the tree.
After it, each gets a tree of its own (``-max_skew 20``) and is hung on the
branch of its registers at the level whose lead comes nearest 40 to 50 ps.

The first tree went wrong in two ways. The walk up the registers' branch
stopped at the capture registers' own clock gate, so the bank read gate was
hung on a gated net, and one ``BUFx12f`` beside each of the 16 pins left the
gate driving a single net across the whole bank array. The banks came 62 to
82 ps late, and hold repair ran into its buffer limit:

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 10768 buffers
   ... -159.979 | -22752.822 | g_bank\[0\].u_bank.u_ram/wdata_in[50]

The walk now passes a clock gate on its free side, and the banks get a tree
under each gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank lead (read, write)
     - Hold buffers after the tree
     - Hold slack
   * - first tree
     - -67.4 ps, -62.2 ps
     - 10,768
     - -160 ps
   * - gates at the root, a buffer a bank
     - 42.8 ps, 41.0 ps
     - 4,886
     - met
   * - a tree under each gate
     - 38.3 ps, 37.8 ps
     - 1,163
     - met

Flat, from the top's ``clk_core`` port through both levels
(``make check-clock-tree``), the insertion is 310.4 ps (limit 595 ps) and the
skew across levels 41.2 ps (limit 100 ps). Every ``rx_clk_N`` has 57.6 ps of
skew and at most 266.0 ps of insertion.

Routing congestion at the tile corner
-------------------------------------

The first global route of the top stalled. About a thousand nets (992) cross
the tile's south edge west of the tile, because every east-side signal of
partitions 2 and 3 must come south. North of the tile's corner they have the
10 um channel beside the tile and M6 and M7 over the partitions. The channel
also held rows full of repeaters and hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Where
   * - first route, 23 of 30 rounds, stopped
     - 3,713
     - x 60 to 80 um, y 240 to 340 um
   * - no rows in the channel beside the tile
     - 544 (942 after the repairs)
     - the tile corner, y 240 to 280 um
   * - also a soft blockage below the tile, dropped
     - 690
     - the same
   * - no rows beside the tile, adjustment 0.15, 60 rounds
     - 19 gcell edges one track over
     - tightest 116% at (74.1, 152.8)

The rows north of the tile's south edge now end at the partitions' east edge,
so the channel carries wires alone. The soft blockage pushed the logic east
and made the turns longer, so it was dropped. The last row keeps the
platform's layer adjustment of 0.25 in the floorplan but lowers it to 0.15
at global routing, and gives the router 60 rounds. The remaining 19 edges
were left to the detailed router, which cleared them.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Violations
     - Cause
   * - first
     - 2,755
     - pins of the unmirrored banks right under M5 tracks
   * - banks moved 5 sites east
     - 68
     - M8 and M9 straps 0.8 um apart, AHB pins off the M5 tracks
   * - spacing 1.0 um, pins on the tracks
     - 0
     -

The router landed vias from M5 straight onto the pins of the unmirrored banks,
and their M4 ends crowded the supply bars inside the banks (metal spacing,
shorts and end-of-line rules on M4 at x = 99.8 and 138.3 um). The mirrored
banks' pins lie between the tracks and were clean. Moving the unmirrored
banks five sites (0.27 um) east puts their pins between the tracks as well,
and leaves the bank channels at 10.92 to 11.35 um. The wide-metal rule wants
1.0 um beside straps of 1.6 um on M8 and M9, and the notch pins on the tile's
south edge now count from the first M5 track east of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk_core`` setup, own paths (ps)
     - +46.7
     - +233.4
   * - ``rx_clk_N`` setup, own paths (ps)
     - +264.8
     - +223.8
   * - ``clk_core`` hold (ps)
     - +32.5
     - +9.7
   * - ``hclk`` hold (ps)
     - +32.9
     - +9.7
   * - flat ``clk_core`` setup (ps)
     - +51.1
     - +233.8
   * - flat ``rx_clk_N`` setup (ps)
     - +45.2
     - +105.6
   * - flat hold, worst (ps)
     - +26.2
     - +9.3

The flat figures are those of ``make check-flat-timing`` on the final
netlists and SPEF of both levels, in both modes. The top has 50,173 cells
beside its 4 partitions and 16 banks (40,590 um2 with the macros, 52% of
the core, 69.3% of the free area by the floorplan check), 710,670 um of
signal wire and no DRC violation. Its 3,053 hold buffers take 3.43% of the
cell area (limit 10%): scan 1.53%, bank inputs 1.20%, ports and crossings
0.41%, other 0.30%. The floorplan check passes on the routed DEF.
