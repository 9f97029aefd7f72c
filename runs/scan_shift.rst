Scan shift simulation
=====================

Sign-off does not trace scan chains, so the project flushes them with its own check
(``make check-scan-shift``). The netlist of each level is written from its
placed DEF. The chains are traced in that netlist from every ``scan_in`` bit
through buffers, inverters and the SI and QN pins of the scan flops to a
``scan_out`` bit, and at the top through the partition copies. Each SDFH and
SDFL has only QN, so the polarity is inverted at every flop and at every
inverter on the way, and the expected values carry that parity.

The testbench holds ``scan_en`` and ``test_mode`` high and drives every clock
port from one test clock. It shifts a random pattern into every chain for the
longest chain plus 16 cycles, in four states from an unknown start. Each cycle
the rising edge comes first, so the falling-edge capture flops at the head of
a chain take their bit in the same cycle and every flop adds exactly one cycle.
The check compares every ``scan_out`` bit in every cycle once its chain is
full, and at the end the QN of every traced flop against the bit that should
sit there. It fails on a mismatch, on a chain that does not reach ``scan_out``,
on a scan flop that is on no chain, and on a chain longer than 500 flops.

Results
-------

Both levels were run on the placed DEFs of the working tree after commit
3b3cd31, with the ten-chain stitch of the partition. The top was simulated
flat, with the partition netlist in all four copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops shifted
     - Longest chain
     - Mismatches
     - Result
   * - ``link_partition``
     - 10
     - 3,885 of 3,885
     - 407
     - 0
     - pass
   * - ``guillemot_cti``
     - 60
     - 22,358 of 22,358
     - 407
     - 0
     - pass

The previous placed pair (eight chains a partition, 48 scan ports at the top)
shifted cleanly as well, but failed on length, with two clk_core chains of
521 flops. The ten-chain stitch brought the longest chain to 407.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition chains
     - Longest
     - Result
   * - eight chains a partition
     - 8
     - 521
     - fail (length)
   * - ten chains a partition
     - 10
     - 407
     - pass

Deliberately bad input
----------------------

A copy of the partition netlist was made with two neighbouring flops of chain
``scan_in[3]`` swapped: the last falling-edge capture flop
(``g_link[3].u_receiver.captured[65]``) and the first rising-edge flop after
it (``g_link[0].u_receiver.aligned``). Their SI connections were rewired so
that the rising-edge flop comes first. A bit then passes the rising-edge flop
and the falling-edge flop in the same cycle, so the chain is one cycle short
and every bit behind the pair is off. The check exits 1:

.. code-block:: text

   SCAN MISMATCH scan_in[3] cycle 408 out 1 expected 0
   SCAN FLOP scan_in[3] position 301 g_link[0].u_receiver.descrambler[0]$_DFF_P_ holds 1, expected 0
   FIGURE scan_shift_mismatches_link_partition 84
   SCAN SHIFT FAIL: 8 scan_out and 76 flop mismatches

Notes
-----

- The floorplan check reports ``scan_flops_on_chains`` 6,464 of 6,818 at the
  top. Its tracer follows at most 12 repeaters between two flops, and hold and
  slew repair put more than that on some top chains. The project's trace allows 100 and
  finds all 6,818, and the shift proves them. Tracing the project's netlist with a
  limit of 12 gives the same 6,464.
- The kit has simulation models of its RVT cells only. The LVT and SLVT
  models are renamed copies made at run time under ``build/``.
- The chains are those of the provisional stitch. The check is to be rerun on
  the final netlists once the chains are stitched by location.
