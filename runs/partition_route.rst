Partition clock trees, routing and GDS
======================================

The partition was taken from placement through the clock trees, hold repair,
routing, fill and GDS by ``make route-partition``, and its views were written
from the routed database by ``make views-partition``. The scan chains are now
stitched again by location after global placement, and the macro clock gates
hang on the register tree.

Scan chains by location
-----------------------

The chains from the floorplan are taken apart after global placement and
stitched along a serpentine of 3 um strips over the placed flops, falling-edge
flops first, with the same ports and clocks as before. The first try found no
chain, because placement had already put port buffers and inverter pairs on
the scan paths, so the script now finds the free ports behind their buffers
and strips the buffers that served the old order only.

.. code-block:: text

   Scan chain 3: rx_clk, 406 flops, g_link\[0\].u_receiver.captured\[2\]$_DFF_N_ to ...
   Scan restitch: 3885 flops on 10 chains, 19 cells and nets without a load removed

``scan_en`` was already driven by a buffer tree from placement (one port
buffer and 33 or fewer SE pins on each branch).

Clock trees and macro clocks
----------------------------

The trees are built with ``-max_skew 60`` and clock wires estimated on M5.
The five gates in front of the register files are taken off the clock before
the tree and hung on the register tree after it. Each gate is tried one level
above the leaves of the registers that talk to its macros and higher, and the
level whose lead comes nearest 40 to 50 ps is kept.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Level
     - Macro lead (ps)
   * - link 0 write
     - 71
     - 2
     - 39.2
   * - link 1 write
     - 71
     - 2
     - 29.2
   * - link 2 write
     - 71
     - 2
     - 32.8
   * - link 3 write
     - 71
     - 2
     - 35.9
   * - read (four ``rclk``)
     - 256
     - root
     - 5.3

The write gates fall short of 40 ps by up to 11 ps, because the next level up
gave 95 to 99 ps. The read gate reaches only 5 ps even at the ``clk_core``
port. It drives four macro clock pins of 25 fF each, spread over the
partition's full height, and needs an ``ICGx8DC`` and a ``BUFx12f`` beside
each pin to get there (``ICGx1`` with no buffers gave 760 ps late, which cost
24 hold buffers on every read address bit). Hold at the read inputs is met
by the flops' clock-to-output alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - ``clk_core``
     - 139.7 to 143.6
     - 7.3
     - 80 ps skew
   * - ``rx_clk``
     - 210.3 to 260.0
     - 56.5
     - 80 ps skew, 350 ps insertion

Insertion is the tree builder's range after the tree and, for ``rx_clk``,
the largest of ``make check-clock-tree`` on the routed DEF with sign-off's
slow SPEF, which also gives the skew. Hold was repaired at both corners with
a 10 ps margin (793 buffers after the tree). The routed partition holds 1,113
hold buffers, 2.86% of the cell area against a limit of 8%:

.. list-table::
   :header-rows: 1

   * - Paths
     - Buffers
     - Share of cell area
   * - crossing (ports)
     - 641
     - 1.64%
   * - scan
     - 296
     - 0.76%
   * - macro
     - 167
     - 0.44%
   * - other
     - 9
     - 0.02%

Routing
-------

Two faults showed up only at routing and were fixed in the floorplan:

- The first global route stopped with DRT-0073 on 468 macro pins. The pins
  of ``fakeregfile_64x64`` stand 48 nm apart on M4 like the tracks, and the
  buffers sat on the row grid (1.89 um and so on), off the tracks. The
  buffers now sit on a multiple of 48 nm.
- Rounding to rows that are also on that grid (2.16 um apart) squeezed the
  west and east columns to 0.08 um apart in y and left 41 violations at the
  supply vias between them. The buffers now keep their band position to the
  nearest 48 nm, off the row grid, which the halo makes harmless. The macro
  check in the flow tests the track grid in place of the row grid.

The third route had no overflow and detailed routing ended with 0
violations. Antenna repair found nothing, since the kit has no rules.

Results
-------

Figures of the final database with extracted parasitics, each corner read on
its own (``final_corners.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk_core`` setup (ps)
     - +203.5
     - +447.3
   * - ``rx_clk`` setup (ps)
     - +85.4
     - +121.5
   * - ``clk_core`` hold (ps)
     - +28.9
     - +7.6
   * - ``rx_clk`` hold (ps)
     - +26.2
     - +9.3

The worst setup paths are the PHY budget into the falling-edge capture
flops (``rx_data[132]`` to ``g_link[2].u_receiver.captured[0]``) and the
register read mux (``address_q[1]`` to ``reg_rdata[26]``). The worst fast hold
is ``reg_addr[5]`` into ``address_q[5]``.

The routed partition has 19,774 cells and 4 macros (4,004 um2, 58% of the
core), 1,113 hold buffers and 199 clock buffers, 107,506 um of signal wire and
no DRC violation. The floorplan check passes on the routed DEF (56.4% without
the tree and hold buffers, every wire on M5 or below, 10 chains of at most
407 flops). It needed two changes for routed input: the tree and hold
buffers are counted apart from the floorplan's utilization, and wires are
read from the DEF's NETS section. A copy of the DEF with one M3 segment moved
to M6 fails it (``signal_wires_above_top 1``, exit 1).

A second build from an empty folder gave the same DEF and netlist and a GDS
that differs only in its time stamps.

Views
-----

The abstract and one Liberty model a corner were written from the routed
database with its SPEF and propagated clocks, each corner in its own session,
from the constraints without ``set_driving_cell``. The models carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for the top's tree.

Sign-off
--------

The whole sign-off (``signoff run signoff/link_partition.toml``, written to
``build/signoff/link_partition_full``) ran twice on this layout. The first
run could not build the bench, because the configuration then had no model
of the top's banks. The second run, with the model, ended ``SIGNOFF FAIL``
with 24 checks passed. Every layout and timing check passed: placement,
grid, macros, lvs, routing, parasitics, electrical, corners, slack, clocks,
constrained, sdc, exceptions, power, ir, drc, equiv and rtl. Antenna is not
applicable on the kit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, worst (func, SS)
     - +78.4 ps
   * - Hold slack, worst (FF)
     - +8.5 ps
   * - Hold slack, SS and TT
     - +25.3 ps, +15.5 ps
   * - Clock skew, latency (SS)
     - 50.0 ps, 199.9 ps
   * - Port skew
     - 34.6 ps
   * - Clock slew
     - 28.2 ps
   * - Power, IR drop
     - 16.99 mW, 0.21%
   * - Placed cells, utilization
     - 19,770, 58.2%

These failed, none of them in the layout:

- ``gatesim``: 22 of 24 runs stop at 1.337 ns with ``ring_valid is high
  while the core is in reset``, on the synthesized netlist as well as the
  routed one.
- ``structure``: 31 unread inputs (``reg_wdata[10]`` and 30 more) are not
  listed under ``[[allow]]``.
- ``crossings``: 583 crossings have no ``[[crossing]]`` entry (the reset
  synchronizers, and the link status and snapshot registers into
  ``u_registers``).
- ``record``: ``runs/signoff.csv`` has no row for the partition.
