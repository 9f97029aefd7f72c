Partition at 54% utilization
============================

The partition had been placed at 46%, because the outline script raised the
core until each of the four bands held a deskew buffer (28.0 um), a 2 um halo
at both ends and a row on each side, 32.54 um in all. At 54% a band is only
29.4 um high.

Cause and fix
-------------

Two buffers that follow each other in y stand in different columns, so
their end halos never keep cells away from each other's body. A band only
has to hold its buffer and one end halo. The halo is 1 um at the
buffer ends and 2 um on the east and west faces, where the pins are
(``MACRO_PLACE_HALO = 2 1``, ``MACRO_ROWS_HALO_Y = 1``). The outline script
now asks for a band of 28.0 + 1.0 = 29.0 um, which the core at 54% gives.

.. code-block:: text

   Outline: cells 2746.9 um2, macros 936.3 um2, utilization 0.54
   Outline: core 58.428 x 117.720 um (436 rows), die 0 0 60.588 119.880
   Outline: utilization at this core 53.5%

The buffers stay centred in their bands, so the ends of two buffers that
follow each other are 1.43 um apart. The other arrangement was also tried,
with the buffers of links 0 and 3 against the south and north core edges and
the middle two spread evenly (gaps of 1.7 to 2.0 um). It routed worse, so it
was dropped.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 46% (``partition_place_last``)
     - 54%
   * - Core
     - 65.12 x 130.68 um
     - 58.43 x 117.72 um
   * - Die
     - 67.284 x 132.84 um
     - 60.588 x 119.88 um
   * - Utilization after placement (check)
     - 46%
     - 56.3%
   * - Instances (with taps)
     - 20,674
     - 20,494 (1,962 taps)
   * - Global placement overflow
     - 0.099
     - 0.099
   * - Worst ``clk_core`` setup slack
     - +216.7 ps
     - +255.7 ps
   * - Worst ``rx_clk`` setup slack
     - +109.9 ps
     - +110.1 ps
   * - Worst hold slack, before repair
     - +25.4 ps
     - +24.2 ps

Timing is at the slow corner with ideal clocks and placement parasitics. The
worst ``clk_core`` path is again the register read mux, from
``u_registers.address_q[5]`` to ``reg_rdata[6]``. The worst setup path is
``rx_data`` into the falling-edge capture flops. The floorplan check passes
every item, including 10 chains on 10 ports with at most 407 flops.

Horizontal usage at the buffer ends
-----------------------------------

The placed partition was routed globally on M2 to M5 with a 25% layer
adjustment (``make congestion-partition``). Horizontal usage of M2 and M4 is
counted from the route guides per 0.57 um gcell, against 20.8 tracks. The
strips are the rows between two buffers that follow each other in y, across
both columns, where every wire that passes both columns must run.

.. code-block:: text

   [INFO GRT-9010] 128 gcell edges exceed the adjusted capacity by 155 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Buffer
     - South end, mean / peak
     - North end, mean / peak
   * - Link 0 (west column)
     - 1.01 / 1.11
     - 0.56 / 0.87
   * - Link 1 (east column)
     - 0.49 / 0.63
     - 0.81 / 1.06
   * - Link 2 (west column)
     - 0.75 / 1.01
     - 0.51 / 0.91
   * - Link 3 (east column)
     - 0.79 / 1.06
     - 0.67 / 0.91

.. list-table::
   :header-rows: 1

   * - Strip
     - Centred, 1 um end halos (kept)
     - Links 0 and 3 at the core edges
   * - South of link 0
     - 1.89 um, 0.57 / 1.11
     - 1.08 um, 0.75 / 1.20
   * - Link 0 to link 1
     - 1.43 um, 0.60 / 1.01
     - 1.70 um, 0.74 / 1.20
   * - Link 1 to link 2
     - 1.43 um, 0.74 / 1.06
     - 1.97 um, 0.74 / 1.20
   * - Link 2 to link 3
     - 1.43 um, 0.79 / 2.17
     - 1.97 um, 0.78 / 2.45
   * - North of link 3
     - 1.70 um, 0.21 / 0.91
     - 1.16 um, 0.16 / 0.87
   * - Gcell edges over the adjusted capacity
     - 128 (155 tracks)
     - 152 (262 tracks)

At 46% the route had no edge over the adjusted capacity and the buffer ends
peaked at 1.11. At 54% the buffer ends still peak at 1.11, but the strip
between links 2 and 3 reaches 2.17 in the gcells over the west column, just
below the link 3 buffer. Those are the wires of band 2 that pass the west
column above the link 2 buffer and must cross the east column before link 3
begins. Every edge still has free tracks before the adjustment. The map is
``doc/floorplan/partition_horizontal_usage.png`` (dark grey the buffers, red
at 1.2 of capacity and above).

Not checked
-----------

- Detailed routing. The strip between links 2 and 3 is the place to watch
  at the routing stage. If it does not route, a wider gap there (the band
  heights need not be equal) or a larger stagger comes before a lower
  utilization.
- Vertical usage, which the guides were not counted for.
