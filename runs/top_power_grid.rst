Top power grid and bump array
=============================

The first whole sign-off of the routed top (run ``top_signoff_first``) passed
every check but the static IR drop. This record follows the drop from that
run to the grid that is now built.

First grid
----------

The top's grid ended in straps of 1.6 um on M8 and M9, VDD and VSS in pairs
2.6 um apart with 34.56 um between pairs, so that the last VDD strap stood
35 um from the east edge. The bumps were entered 69.12 um apart along each
M9 strap, three feed points under each 16 um pad.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 846 s
           fail drop/VDD: 10.037 % (at most 2.3), 63.2 mV at g_bank[7].u_bank.u_ram (142.69, 111.984)
           fail drop/VSS: 5.8475 % (at most 2.3), 36.8 mV at g_bank[9].u_bank.u_ram (104.242, 150.48)

The top draws 146.1 mW at SS (sign-off ``power``), of which the 16 banks
take 62.6 mW (3.9 mW each: 2.0 mW specified and the Liberty's clock-pin
power) in the south-east quarter, about 3.5 W/mm2 there. The voltage files of
the run, binned over 15 by 40 um, put the drop in three places:

- across the bank array, 25 mV in its west part to 63 mV at the east edge,
  where no VDD strap ran on M9: the M8 and M9 mesh, thin in sign-off's rules
  (0.4 ohm a square), carried each bump's 11 mA over up to 35 um;
- from the grid into each bank, about 12 mV: a bank's 6 mA leaves its M4
  supply bars (0.096 um wide) through the one or two core M5 straps of each
  rail that cross it;
- from M6 to M7 beside a bank with no M7 strap of its rail overhead.

Changes and runs
----------------

Each trial was routed in a second build folder and judged with
``signoff run --only power,ir`` (those runs left the partitions' own power
out, so their figures are a little low in the west).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
   * - ``top_signoff_first``
     - 1.6 um M8 and M9 pairs, bumps 69.12 um along each strap
     - 63.2 mV, 10.04%
     - 36.8 mV, 5.85%
   * - ``top_ir_single_straps``
     - 2 um straps (the rules allow no more; 4 um stopped the grid
       generator), M9 rails alternating 17.28 um apart, staggered bumps,
       five M5 strap pairs over each bank
     - 19.3 mV, 3.07%
     - 15.6 mV, 2.48%
   * - ``top_ir_bundles``
     - each rail's M9 a bundle of two 2 um straps, VDD at both edges, M8
       every 4.32 um alternating rails
     - 14.7 mV, 2.33%
     - passed
   * - ``top_ir_bank_grid``
     - a grid of each bank's own up to M7 (M5 pairs 1.08 um apart, M6 pairs
       every 4.32 um, two M7 pairs), meeting the core's M8 over the bank
     - 6.9 mV, 1.10%
     - 8.2 mV, 1.31%
   * - ``top_signoff_grid``
     - the same grid, whole run with the partitions' power
     - 17.9 mV, 2.84% (partition 2)
     - 17.3 mV, 2.75% (partition 2)
   * - ``top_ir_partition_grid``
     - the top's own M6 pairs every 4.32 um and M7 pairs every 8.64 um over
       each partition, with the partitions' power
     - 10.6 mV, 1.68%
     - 11.1 mV, 1.77%

The first three trials judged the grid without the partitions' power, which
sign-off counts only where the partition's own signed-off run judged the same
GDS (the ``levels`` check), and a partition rebuilt in the second folder
differs from it in the GDS time stamps. The whole run on the main build
(``top_signoff_grid``) counted it and failed at the partitions instead:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1128 s
           fail drop/VDD: 2.8386 % (at most 2.3), 17.9 mV at u_partition_2 (35.616, 327.78)
           fail drop/VSS: 2.7452 % (at most 2.3), 17.3 mV at u_partition_2 (35.424, 327.78)

Sign-off feeds each partition's 16.99 mW (27 mA a rail) into the middle of
its 27 M5 supply pins, a line across the partition at half its height. The
current file of that run shows it leaving through the two core M6 straps
nearest that line (2.7 mA through each of their vias to M7). The top's grid
over each partition now has M6 pairs every 4.32 um and M7 pairs every 8.64 um
of its own, meeting the core's M8. With the partition GDS of its signed-off
run copied in, ``--only power,ir,levels`` on that grid (run
``top_ir_partition_grid``) gave 1.77% (11.1 mV on VSS at partition 2, 10.6 mV
on VDD at partition 0) with the banks below that.

In ``top_ir_bundles`` the banks of the two west columns, under no VDD M7
strap, dropped 11 to 14.7 mV, and those of the east columns, with an M7
strap overhead, 5.6 to 9 mV, while the cells around them stayed under
9.4 mV. That pointed at the path from M6 up to M7, which each bank's own grid
now shortens.

Bump array
----------

The bumps are a staggered array: each rail's M9 bundles carry a column of
bumps 34.56 um apart, the bundles of the two rails alternate 17.28 um apart,
and the VSS rows lie half a pitch above the VDD rows, so that neighbouring
bumps stand 24.4 um apart on the diagonal and 16 um pads keep 8 um between
them. ``scripts/bump_sources.py`` writes the feed points from the routed DEF
(three on each strap under each pad) and fails where the bundles do not
alternate at 17.28 um; run on the first grid it stops with ``M9 bundles VSS
at 9.72 and VDD at 12.32 are not alternating rails 17.28 um apart``.

Timing and routing
------------------

Every trial routed with no violation. Global routing ended with 18 to 34
gcell edges one track over, as before, and the detailed router cleared
them. The slow-corner ``clk_core`` slack of the flow's final report moved
between +25.2 and +61.0 ps over the trials (+34.1 ps on the last grid), and
its fast-corner hold stayed at +9.8 ps or more.

Correction
----------

The routed DEF of run ``top_closure`` holds nine single 2 um M9 straps, 17.28
um apart. The power grid script asks for a second strap 1 um beside each, and
the grid generator draws none of them without a message, so the runs from
``top_ir_bundles`` on were measured on single straps, not on bundles. The
figures above stand as measured; only the description of the M9 straps was
wrong. The bump array generator takes a lone strap as a bundle of one.
