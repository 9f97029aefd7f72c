Floorplan
=========

Guillemot-CTI has two layout levels: ``link_partition``, hardened once and
placed four times, and the top ``guillemot_cti``. The scripts under
``flow/`` derive every outline below from the netlist or from the partition
abstract, so the figures here follow the current synthesis and are given to
show how they come about.

Partition
---------

The partition is a 1:2 rectangle with its long side on the west edge. The
outline script counts the cell area of the synthesized netlist, with every
flop at the area of its scan twin because the swap comes after the outline,
and adds the four deskew buffers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area (flops as SDFH/SDFL)
     - 2,747 um2
   * - Deskew buffers (4 x 8.36 x 28.0 um)
     - 936 um2
   * - Core at 54% utilization
     - 6,821 um2, 58.4 x 116.8 um
   * - Least band height (28.0 um macro, one 1 um end halo)
     - 29.0 um
   * - Core used (436 rows, 1,082 sites)
     - 58.43 x 117.72 um
   * - Die (1.08 um margin)
     - 60.588 x 119.88 um

The row count is rounded up to a multiple of four, so the core runs at 53.5%
before placement. Taps and repair buffers take it to 56% after placement.

Each band is 29.43 um high. The buffers of two neighbouring bands stand in
different columns, so their end halos may overlap, and a band must hold only
its buffer and one end halo. The halo is 1 um at the buffer ends (north and
south) and 2 um on the east and west faces, where the pins are. With the
buffer centred in its band, the ends of two buffers that follow each other
are 1.43 um apart in y. Wires that pass both columns run in these strips, and
the global route record in ``runs/`` gives their usage.

The buffers stand in two columns, links 0 and 2 in the west one and links 1
and 3 one stagger (12 um, 11.99 um on the site grid) further east. The pair is
centred at 55% of the core width, which leaves the wider west half to the
receivers. Every buffer is mirrored (MY) so that its pins face east toward
the read side.

The PHY pins of link l lie on the west edge beside band l, and ``rx_clk`` and
``rx_rst_n`` at mid-height. The east edge holds each link's ``word_data``,
``link_status`` and ``link_words`` in the lower 72% of its band and the shared
control, register and scan pins in the rest.

Partition supply grid
---------------------

The grid has M1 and M2 rails and M5 straps (0.12 um, 2.16 um pitch) that are
also the supply pins. The halos of the two columns overlap in x, so every row
is cut somewhere and the rails west and east of the columns would meet only
through the parent's straps. Six short M4 ties, one for each net at each
inner band boundary where neither column has a macro body, join the straps
across the columns, so the grid is one piece inside the partition.

Top
---

The top is an L around the control processor tile, built as a rectangular die
with the tile's north-east quarter closed to cells and to M1 to M7. The
partition corners sit on a grid of 0.432 um in x and 2.16 um in y, the least
common step of sites, rows and the M4 and M5 tracks, so that the partition
pins land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - West margin
     - 5 um on the x grid
     - 5.184 um
   * - South and north margins
     - 5 um on the y grid
     - 4.32 um
   * - Partition pitch
     - 119.88 + 10 um, rounded up to the y grid
     - 131.76 um (11.88 um channels)
   * - Die height
     - 2 x 4.32 + 3 x 131.76 + 119.88
     - 523.80 um
   * - Tile west edge
     - 5.184 + 60.588 + 10 um, on the site grid
     - 75.816 um (10.04 um channel)
   * - Die width
     - twice the tile west edge
     - 151.632 um
   * - Tile
     - north-east quarter
     - (75.816, 261.90) to (151.632, 523.80)

The placed top is in ``top_placed.png`` and the horizontal routing usage of
the placed partition in ``partition_horizontal_usage.png``.

The 16 ring banks (8.36 x 33.6 um, pins on one long edge) form a 4 by 4 array
centred in the south-east quarter. Columns stand in pairs whose pin edges
face each other across an 11 um logic channel, and the two pairs are one
channel apart. Rows are 38.88 um apart (a 5.28 um gap). On the grid the
channels come out at 10.65 to 11.08 um.

Ports are placed as follows:

- ``rx_data_N`` beside the band of partition N that takes them, and
  ``rx_clk_N`` and ``rx_rst_n_N`` at the partition's mid-height, on the west
  edge. The 3.9 um strip of rows between the die edge and the partitions
  holds their port buffers.
- The ring port on the east edge below the tile.
- ``crossing_zero`` and the test ports on the south edge.
- ``clk_core``, ``core_rst_n`` and ``hresetn`` on the tile edges next to the
  notch's inner corner, followed by the AHB ports along the south and west
  tile edges. These pins lie inside the die and are placed one by one.

Top supply grid
---------------

The top has M1 and M2 rails, then straps that alternate in direction up to
M9, where its supply pins are. The pitch below is that of one rail; VDD and
VSS alternate within it. Over each partition the top adds M6 and M7 straps of
its own, joined to the partition's M5 pins, and over each bank a grid of its
own from M5 to M7, joined to the bank's M4 bars.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Over a partition
     - Over a bank
   * - M5
     - 0.12
     - 5.4
     - none (the partition's own pins)
     - 0.12 every 1.08, five pairs
   * - M6
     - 0.288
     - 8.64
     - 0.288 every 4.32
     - 0.288 every 4.32
   * - M7
     - 0.544
     - 17.28
     - 0.544 every 8.64
     - two pairs 4.32 apart
   * - M8
     - 2.0
     - 8.64 (the rails alternate every 4.32)
     -
     -
   * - M9
     - 2.0
     - 34.56 (the rails alternate every 17.28)
     -
     -

The V6 cuts are given a pitch of 0.08 um and the V8 cuts 0.114 um, because
the default via arrays break the spacing and wire rules of the kit. The
static drop is 1.77% against the top's 2.3% (run ``release_signoff``); the
grid's derivation from the first drop of 10.04% is recorded in
``runs/top_power_grid.rst``.

Scan chains
-----------

The swap script replaces every DFFHQN and DFFLQN by its scan twin after the
floorplan and stitches the chains by name, falling-edge flops first.
``SCAN_CHAINS`` in each level's ``config.mk`` gives the chains of each clock
in the order of the free scan ports, and the top's ``scan.sdc`` times every
bit against the clock of its chain, so the two must change together. Where
a chain would end on the first stage of a synchronizer, its last other flop
is moved to the end.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Flops
     - Chains
     - Ports
     - Longest
   * - Partition
     - ``clk_core``
     - 1,042
     - 3
     - ``scan_in[2:0]``
     - 348
   * - Partition
     - ``rx_clk``
     - 2,843
     - 7
     - ``scan_in[9:3]``
     - 407
   * - Top
     - ``clk_core``
     - 6,730
     - 19
     - ``scan_in[58:40]``
     - 355
   * - Top
     - hclk
     - 88
     - 1
     - ``scan_in[59]``
     - 88

Checks
------

``scripts/check_floorplan.tcl`` reads a placed DEF and the level's
``config.mk`` and prints each figure with its limit. It exits non-zero on any
miss. The limits it holds are these:

- Partition utilization from 0.01 under to 0.04 over the target and a 1:2
  core, top utilization of the free area at most 0.70.
- Signal wires and pins at most on M5 (partition) or M7 (top), supply pins on
  M5 or M9.
- No plain flops left, every scan enable connected, every scan flop on a
  chain of at most ``SCAN_CHAIN_LENGTH`` flops, and no chain that ends on the
  first stage of a synchronizer.
- No cell in a macro halo, every macro fixed, each deskew buffer MY in its own
  band with the stagger of ``MACRO_COLUMN_STAGGER``.
- Top partitions R0 in order, 4.5 to 5.5 um from the west edge, channels of
  10 to 12 um between them and toward the tile, banks in the south-east
  quarter facing each other across channels of 10 to 12 um, the tile closed
  on every signal layer, and one buffer in the west strip for each
  ``rx_data`` and ``rx_rst_n`` port. The ``rx_clk`` ports are left out there
  because their buffer is the root of the clock tree.
- Every port on its edge, and the partition link pins beside their band.
