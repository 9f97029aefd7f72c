Global route of the partition floorplan
=======================================

The placed partition (synthesized netlist of 16,799 cells, last run in
``partition_place``) was routed globally on M2 to M5 with a 25% layer
adjustment, by ``make congestion-partition``. The route finished without overflow,
so no congestion report was written. Horizontal usage of M2 and M4 was then counted from the
route guides per 0.57 um gcell, against 20.8 tracks of capacity, at the two
ends of every deskew buffer.

.. list-table::
   :header-rows: 1

   * - Buffer
     - South end, mean / peak
     - North end, mean / peak
   * - Link 0 (west column)
     - 0.19 / 0.29
     - 0.69 / 1.06
   * - Link 1 (east column)
     - 0.87 / 1.01
     - 0.60 / 1.01
   * - Link 2 (west column)
     - 0.91 / 1.01
     - 0.15 / 0.53
   * - Link 3 (east column)
     - 0.91 / 1.11
     - 0.27 / 0.34

The whole partition averages 0.20 with a peak of 1.15, which lies away from
the macro ends. Against the stand-in netlist the ends are about as busy (peak
1.11 there), and the pattern is the same: the ends that face the
neighbouring band carry its write bus past the column, up to 1.11 of
capacity at the south end of link 3. The hot gcells are the 2 um halo strips
between a buffer end and the band edge, where only wires that pass the column
can go (``doc/floorplan/partition_horizontal_usage.png``). Which end is
busiest moves between runs of the same floorplan (an earlier run had the
south end of link 0 at 0.90), so single figures should not be read closely.

Since the supply ties were added, each inner band boundary also holds two
M4 ties of 9.6 um between the columns. The figures above were taken with
them in place.

Not checked
-----------

- Detailed routing. A peak just over capacity in a few gcells is expected to
  route, but that has to be confirmed at the routing stage before the stagger
  or the halo is changed.
- Vertical usage, which the guides were not counted for.
