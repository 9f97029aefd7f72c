Own checks on the routed levels
===============================

The own checks were run again once both levels were routed, on the final
DEFs (``CHECK_STAGE=route``), and for the flat checks on the final netlists
and SPEF of both levels. The partition's clock trees were read with
sign-off's slow SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``check-scan-shift``
     - pass, 10 chains, 3,885 of 3,885 flops shifted, longest 407
     - pass, 60 chains, 22,358 of 22,358 flops shifted, longest 407
   * - ``check-hold-buffers``
     - pass, 2.86% (limit 8%)
     - pass, 3.43% (limit 10%)
   * - ``check-clock-tree``
     - pass, ``clk_core`` skew 7.3 ps, ``rx_clk`` skew 56.5 ps and
       insertion 260.0 ps
     - pass, ``clk_core`` 310.4 ps insertion and 41.2 ps skew across levels
   * - ``check-flat-timing``
     -
     - pass in func and shift at both corners, worst setup +45.2 ps
       (``rx_clk_2``, slow), worst hold +9.3 ps (fast)
   * - floorplan check
     - pass
     - pass
   * - ``check-cell-mix``
     - fails to run
     - fails to run

The scan shift check confirms the chains stitched by location: every flop of
both levels shifts through its chain with no mismatch.

``check-cell-mix`` stops on the routed DEFs, because its layer count calls
``getShapes`` on each net's wire, which the router's database does not have:

.. code-block:: text

   Error: check_cell_mix.tcl, 42 Invalid method. Must be one of: ... (class dbWire, asked for getShapes)

The floorplan check had the same fault and now reads the wires from the
DEF's NETS section. The cell mix figures it printed before the stop are
0.01% SLVT in the partition and 6.51% at the top (limit 32%), and the
floorplan checks in the same run passed at both levels, with every signal
wire on or below the top layer.
