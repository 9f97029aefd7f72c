Flat timing across the hierarchy
================================

Sign-off times the top on the partition's Liberty view, so paths inside the
partitions and the meeting of the two levels' trees are not judged there.
``make check-flat-timing`` reads the final netlists of both levels, links the
top with the partition's own netlist in its four copies, and reads the top's
SPEF and the partition's SPEF once per copy (``read_spef -path
u_partition_N``). It times ``func.sdc`` and ``shift.sdc`` of the top, each at
the slow and fast corners in a session of its own, and reports the worst
setup and hold slack of every capturing clock. Paths under a
``set_max_delay`` bound are reported as ``max_delay``. Any negative slack
fails.

The final netlists and SPEF do not exist yet, so the check fails plainly:

.. code-block:: text

   no netlist build/link_partition/orfs/results/asap7/link_partition/base/6_final.v

Trial on the placed netlists
----------------------------

The script was tried on the netlists written from the placed DEFs, with ideal
clocks because no tree is built. These figures are not timing results of the
design: there are no trees, no hold repair and no extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps), no parasitics
     - Worst setup (ps), placement SPEF
     - Worst hold (ps), placement SPEF
   * - func, slow
     - 96.7 (``rx_clk_N``)
     - -4.4 (``clk_core``)
     - 23.0 (``clk_core``)
   * - func, fast
     - 132.6 (``rx_clk_N``)
     - 129.1 (``rx_clk_N``)
     - -16.1 (``clk_core``)
   * - shift, slow
     - -261.3 (``max_delay``)
     - -868.3 (``max_delay``)
     - 23.0 (``clk_core``)
   * - shift, fast
     - 199.5 (``max_delay``)
     - -163.1 (``max_delay``)
     - -16.1 (``clk_core``)

The placement SPEF was written by the router from each placed DEF, to try
``read_spef -path`` on real names. 2,072 top nets have no parasitics in that
run. The fast-corner hold misses end at register file pins (for example
``g_bank[12].u_bank.u_ram/wdata_in[45]``) and wait for hold repair. The shift
misses run from ``rx_clk_3`` flops of partition 3 to ``scan_out[38]`` under
the one-period bound of a crossing.

Deliberately bad input
----------------------

A copy of the partition netlist was made with 24 buffers in series ahead of
the D pin of ``u_read.word_valid``. Timed without parasitics, where the
unaltered netlists pass in func at the slow corner, it fails in every copy:

.. code-block:: text

   FIGURE setup_slack_func_slow_clk_core_ps -44.1
     u_partition_0/u_core_reset.stage2$_DFF_PN0_/QN to u_partition_0/u_read.word_valid$_SDFF_PP0_/D
   FLAT TIMING FAIL (func slow): 1 negative
