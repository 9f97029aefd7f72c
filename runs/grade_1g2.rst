Speed grade 1.2 GHz: first layout and closure
=============================================

The grade is release 1.2's function laid out again at clk_core 831.6 ps and
rx_clk 2328.7 ps (``make grade-1g2-TARGET``, build folder ``build/1g2``).
Synthesis, the partition and the top ran the released stages with the
grade's constraints, and the first layout reached the ECO stage without an
error (run ``grade_layout_1``).

Where the levels stood
----------------------

Synthesis met the grade's periods by its own estimate (3 ps to spare at
both levels): 16,838 cells in the partition and 22,329 in the top. The
placed levels, timed at SS with ideal clocks and estimated wires:

.. code-block:: text

   link_partition   clk_core +249.2 ps   rx_clk +43.3 ps    path delay +349.1 ps
   guillemot_cti    clk_core -226.5 ps (133 endpoints, TNS -6,385.9 ps)
                    rx_clk_N +13.8 ps    path delay -173.1 ps (11 endpoints)

Every failing clk_core path of the top runs from a partition's
``word_data`` or ``link_status`` pins to the step writer's input registers
or the alignment controller, across 400 to 450 um of the top. On the placed
design half of each path was BUFx2 repeaters. The partition's own paths
kept 170 ps or more after its tree, and its PHY capture is treated below.

The plan was to let the released repairs work at the grade's period, with
Vt and sizing (SLVT was 4.9% of the top's cells against the cap of 32%), and
to use useful skew only where sign-off still found a miss.

First layout
------------

.. list-table::
   :header-rows: 1

   * - Stage (top, clk_core setup at SS)
     - Worst slack
     - Failing endpoints
   * - after the tree, before repair
     - -291.4 ps
     - 252
   * - after the tree's repair
     - -47.4 ps
     - 81
   * - after global routing and its repair
     - -2.9 ps
     - 1
   * - routed, flow's extraction
     - -7.4 ps
     -
   * - after the ECO stage (20 cells resized)
     - +0.2 ps
     -

The partition routed at +172.5 ps (clk_core) and +183.2 ps (rx_clk) with
hold +18.0 ps at FF. Every own check passed on this layout, with flat
clk_core setup +1.4 ps at SS and hold +8.7 ps at FF, insertion 389.9 ps and
an SLVT share of 9.42% at the top. The partition's whole sign-off passed 28
checks and failed only ``record``, which had no row for the new
configuration (run ``grade_partition_signoff``).

Sign-off read the top differently (run ``grade_top_quick``):

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.014194 ns (at least 0),
                u_partition_3/word_data[144] to u_step_writer.input_data[912]$_DFF_P_/D;
                13 of 16086 endpoints miss, by 0.06999 ns in all

The path leaves partition 3 375 ps after its clock pin and crosses the top
through 22 repeaters (525 ps) to a register on the gated branch of
``u_step_writer.u_gate_input``. Sign-off extracts its own parasitics, and
on this wire-dominated path it read 14 ps more than the flow's extraction.

Attempts
--------

1. The ECO stage repaired setup up to a margin of 25 ps instead of 0 (run
   ``grade_eco_margin``). It resized 10 cells and ended at -2.5 ps in the
   flow's extraction, worse than without the margin, and failed its own
   check. The repeater chains of these paths are already SLVT BUFx6f and
   BUFx12f, and the ECO neither moves cells nor rebuilds logic, so sizing
   has nothing left to give. The margin was taken out again.
2. The paths out of the step writer's 1,024 input registers keep 95.7 ps or
   more, and their hold at SS keeps 44 ps or more. The clock structure
   script now puts a chain of two BUFx2 buffers between the gate
   ``u_step_writer.u_gate_input.u_icg`` and its branch, after the tree and
   before timing repair, and marks it as a clock net that later repairs leave
   alone (``CLOCK_DELAY_GATES`` in the grade's settings). The branch is
   clocked 44.9 ps later, within the skew targets (run ``grade_layout_5``).

The same layout also brings every pin of both levels back to its place in
release 1.0. The band placement of the released pin scripts had put 445 of
the partition's 779 signal pins up to a few tracks away from their released
places, because the netlist changed. ``scripts/pins_from_def.py`` writes a
``place_pin`` for every pin of release 1.0's final DEFs, and the grade's
footprint scripts apply them after the released ones.

A first layout with the pins placed but left movable showed that the flow's
pin placement after global placement moved them again, so the place list
now fixes them. Runs 3 and 4 (useful skew alone, then movable pins) were
stopped once that was seen, and run ``grade_layout_5`` has both changes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``grade_layout_1``)
     - Last layout (``grade_layout_5``)
   * - Top clk_core setup at SS after the tree's repair
     - -47.4 ps (81 endpoints)
     - +13.9 ps
   * - Top setup at SS, routed and after the ECO stage (flow's extraction)
     - -7.4 ps, +0.2 ps
     - +47.8 ps, +47.8 ps
   * - Top setup at SS, sign-off
     - -14.2 ps (13 endpoints)
     - +55.0 ps (run ``grade_top_record``)
   * - Top hold at FF, flow's extraction and sign-off
     - +8.7 ps
     - +8.9 ps, +9.3 ps
   * - Flat clk_core setup at SS, hold at FF
     - +1.4 ps, +8.7 ps
     - +11.4 ps, +6.8 ps
   * - clk_core skew across levels, insertion
     - 40.3 ps, 389.9 ps
     - 84.6 ps, 443.7 ps
   * - Top hold buffers (crossing, macro, scan, other)
     - 4.52%
     - 5.90% (2.83, 0.29, 2.53, 0.26)
   * - SLVT share, top and partition
     - 9.42%, 0.22%
     - 5.36%, 1.98%
   * - Partition setup at SS (sign-off), hold at FF
     - +152.1 ps, +8.2 ps
     - +156.8 ps, +7.8 ps
   * - Pins at their release 1.0 places, partition and top
     - 334 of 779, not compared
     - 779 of 779, 1,816 of 1,816

Every own check passes on the last layout (``runs/checks/1g2/``): scan shift
through 3,885 and 22,392 flops, no control output unknown after reset, hold
buffers 2.65% and 5.90% of cells against 8% and 10%, clk_core skew 9.7 ps in
a partition and 84.6 ps across levels against 80 and 100 ps, insertion
443.7 ps against 595 ps, rx_clk skew 17.1 ps and insertion 221.7 ps against
80 and 350 ps, SLVT 5.36% against 32%, utilization 0.562 and 0.690,
channels 10.04 to 11.88 um, and flat timing in both modes at SS and FF.
The PHY capture check at 2.3287 ns keeps +35.0 ps of setup with no insertion
and +196.5 ps with the built tree at SS, and at least +960.7 ps of hold.

Partition budgets against the top's measured share
--------------------------------------------------

The partition's budgets toward the top stayed at the released 320 ps for
inputs and 250 ps for outputs, derived from a planned 190 ps of repeated M6
and M7 wire. The last layout measures the top's share, at SS in the flow's
extraction, counted from the partition registers' mean flat arrival
(375.5 ps):

.. code-block:: text

   read_issue        top register clock 370.1 ps, at the partition pin 865.5 ps
                     -> input share 490 ps (budget 320)
   word_data[150]    leaves partition 3 at 575.6 ps, 527 ps of top wire to
                     u_step_writer.input_data[918], captured at 372.3 ps
                     -> output share 546 ps (budget 250)
   link_status[77]   397 ps of top wire to u_align_controller.markers[173]
   link_words[17]    397 ps of top wire to u_align_controller.words[101]

Against those shares the routed partition keeps +333 ps on its inputs and
+305 ps on its outputs at the budgets, so it would keep about +163 ps and
about +9 ps. The top's sign-off, which times the real paths with the
partition's models, passes (+55.0 ps), and so does the flat check (+11.4 ps),
so the chip sees no miss. The budgets, which are the partition's own
contract, were not raised to the measured shares, because that would lay the
partition out again and then the top, after the grade had closed.

Still open
----------

- The partition's port budgets toward the top (320 and 250 ps) are under the
  top's measured share at the grade (490 and 546 ps), as above.
- The top's hold at FF is +6.8 ps flat, under the 10 ps that the repairs aim
  at, as in the released top.
- The skew across levels rose from 40.3 to 84.6 ps with the delayed branch,
  so 15.4 ps of the 100 ps target is left.
