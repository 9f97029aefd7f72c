Clock skew and insertion
========================

Sign-off measures the skew and latency of the top's own registers only. The
partition trees, the balance between levels and the insertion from the top's
ports are measured by ``make check-clock-tree``.

The partition is read from its DEF with placement parasitics (or its SPEF
once routed). The top is read flat from the final netlists of both levels and
their SPEF, each partition copy with the partition's SPEF under its instance
path. Latency is taken at the active edge of every register clock pin, late,
without the edge time. Macro clock pins are left out, because they are
clocked 40 to 50 ps early on purpose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
     - Limit
   * - ``clk_core`` skew
     - within each partition
     - 80 ps
   * - ``clk_core`` skew
     - across all levels
     - 100 ps
   * - ``clk_core`` insertion
     - from the top's port, flat
     - 595 ps
   * - ``rx_clk`` skew
     - each partition
     - 80 ps
   * - ``rx_clk`` insertion
     - each partition, from its port
     - 350 ps

A clock net that still drives more than 100 register clock pins has no tree,
and the check then fails at once with ``no clock tree in DATABASE``.

Results
-------

No tree has been built yet, so the check fails at both levels.

.. code-block:: text

   no clock tree in build/own_checks/inputs/link_partition.def: clk_core (1047 sinks on one net), rx_clk (2607 sinks on one net)
   no netlist build/link_partition/orfs/results/asap7/link_partition/base/6_final.v

With the placed netlists in place of the final ones, the top fails the same
way (``clk_core`` reaches 5,768 sinks on one net, each ``rx_clk_N`` 2,607).

Deliberately bad input
----------------------

To try the measurement, a tree was built on a copy of the placed partition in
a scratch session with the router's default tree settings. That copy passes.
A second copy was then given eight buffers in series ahead of the ``rx_clk``
leaf net with the most capture flops (34 on ``clknet_leaf_24_rx_clk``). It
fails on skew and insertion:

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch tree
     - Late leaf
     - Limit
   * - ``clk_core`` skew (ps)
     - 4.5
     - 4.5
     - 80
   * - ``rx_clk`` skew (ps)
     - 38.4
     - 284.1
     - 80
   * - ``rx_clk`` insertion (ps)
     - 302.9
     - 548.7
     - 350

The flat measurement was tried the same way, on scratch trees of both levels
with placement parasitics written as SPEF. Each partition copy measured 4.5 ps
of ``clk_core`` skew. Across levels the default top tree, which is not
balanced to the partitions, gave 182.2 ps of skew and 671.5 ps of insertion,
so the flat figures do react to a top that is not balanced. These scratch
trees are no result of the layout.
