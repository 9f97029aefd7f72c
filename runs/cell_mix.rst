SLVT share, utilization, layers and channels
============================================

``make check-cell-mix`` reads the DEF of each level. It counts the SLVT share
of the standard cells itself (taps, fill and decap cells left out) and lists
the layers that carry signal wires. Utilization, signal wires above the
level's top layer and the top's channel widths are already measured by the
floorplan check, so the target runs that check on the same DEF and turns its
lines into figures rather than measuring them again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured by
   * - SLVT share of cells
     - 32% at each level
     - this check
   * - layers with signal wires
     - M1 to M5 (partition), M1 to M7 (top)
     - this check lists them, the floorplan check judges wires above the top layer
   * - partition utilization (cells and macros over the core)
     - 0.53 to 0.58 around the 0.54 target
     - floorplan check
   * - top utilization
     - at most 0.70
     - floorplan check
   * - top channels (partitions, banks)
     - 10 to 12 um
     - floorplan check

A DEF without signal wires fails, because the layers in use cannot be judged
on it.

Results
-------

Only placed DEFs exist, so the layers are not judged yet and the check fails
at both levels. The other figures are those of placement. Clock trees and
hold repair will add cells, so the SLVT share and utilization must be read
again on the final DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``link_partition``
     - ``guillemot_cti``
   * - SLVT share
     - 0.01% (2 of 18,528)
     - 4.46% (1,795 of 40,213)
   * - signal layers
     - none routed
     - none routed
   * - utilization
     - 0.563
     - 0.683
   * - partition channels (um)
     -
     - 10.04 to 11.88
   * - bank channels (um)
     -
     - 10.65 to 11.08
   * - result
     - fail (not routed)
     - fail (not routed, and the floorplan check fails ``scan_flops_on_chains``)

The floorplan check's failure at the top comes from its chain tracer, which
stops after 12 repeaters between flops. The scan shift simulation finds every
top flop on a chain (see the scan shift record).

Deliberately bad input
----------------------

A copy of the placed partition was made in which three cells in five were
swapped to their SLVT masters. The check exits 1:

.. code-block:: text

   FIGURE slvt_share_link_partition_pct 60.01
     11118 of 18528 cells, limit 32%
   CELL MIX FAIL

The layers figure could not be tried on a routed database, because none
exists yet.
