Spare base
==========

The spare base lays release 1.2's function out again at the released clocks
with spare cells at both levels and the partition's port budgets taken from
the top (specification, Spare base and ECO 2). Every run below is ``make
spare-layouts`` in ``build/spare`` from the commit that the run table gives,
and each changed one thing that the one before showed.

Spare map
---------

The spare script runs after global placement and scan stitching. The grid
points of each level serve the registers nearest to them, and the top drops
points where registers are sparse while every register keeps a cluster
within 45 um. The map of the final levels is in
``runs/checks/spare/spares_link_partition.txt`` and
``spares_guillemot_cti.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters (clock of their flops)
     - Spare cells
     - Farthest register
   * - Partition
     - 2 by 5
     - 10 (8 rx_clk, 2 clk_core)
     - 260: 1.54% of the 16,880 synthesized cells, 1.32% of the 19,674
       placed
     - 18.8 um (reach 30 um)
   * - Top
     - 3 by 9, thinned
     - 13 (12 clk_core, 1 hclk)
     - 338: 1.50% of the 22,518 synthesized cells, 0.69% of the 49,212
       placed, which include the tree, the repeaters and the hold buffers
     - 41.4 um (reach 50 um)

The figures are those of the final levels (run ``spare_layout_8``). The
hclk cluster stands beside the AHB slave at (73, 261). The clk_core cluster
nearest the register file's edge detector is cluster 06 at (76, 204), and
ECO 2 takes its flops and counter gates there and two gates from the hclk
cluster. A first top
with one cluster for each grid point held 16 clusters (416 cells, 1.8%),
and the thinning was added after run ``spare_top_1``.

Budgets from the top
--------------------

The first top (run ``spare_top_1``) was laid out on a partition with the
released budgets. ``scripts/port_shares.tcl`` read the top's share of each
group of the partition's clk_core ports flat at SS, once in the flow's
parasitics and once in sign-off's, counted from the mean clock arrival at
each partition's registers (342 to 392 ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Released budget
     - Share, flow
     - Share, sign-off
     - New budget
     - Final top, flow + 15 ps
     - Final top, sign-off
   * - ``read_issue``, ``realign_req``
     - 320 ps
     - 585.0 ps
     - 572.1 ps
     - 630 ps (600 ps up to run ``spare_layout_7``)
     - 592.3 ps
     - 570.4 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 320 ps
     - 625.3 ps
     - 626.6 ps
     - 660 ps
     - 609.7 ps
     - 583.2 ps
   * - ``word_valid``, ``word_data``
     - 250 ps
     - 629.5 ps
     - 635.7 ps
     - 660 ps
     - 581.9 ps
     - 573.1 ps
   * - ``link_words``, ``link_status``, ``realign_ack``
     - 250 ps
     - 606.1 ps
     - 621.2 ps
     - 660 ps
     - 585.9 ps
     - 565.6 ps
   * - ``reg_ack``, ``reg_rdata``
     - 250 ps
     - 630.4 ps
     - 634.4 ps
     - 670 ps
     - 579.0 ps
     - 571.7 ps

The shares are larger than the grade's 490 and 546 ps, because the top at
0.891 ns has more of the cycle and its repairs stop at zero slack. Sign-off's
extraction read up to 15.1 ps more than the flow's on these paths, so the own
check adds 15 ps to the flow's figure. Each budget is 24 to 58 ps above the
sign-off share, 15 ps for that gap and the rest for a second top. The word
outputs, the partition's tightest paths, were first budgeted at 670 ps and
are at 660 ps since run ``spare_layout_7``. On the final top (run
``spare_layout_8``) sign-off's parasitics read 6.9 to 26.5 ps less than the
flow's plus the gap, so the own check errs on the safe side there (run
``spare_top_signoff``, measured on the parasitics of its sign-off).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``spare_top_1``
     - released budgets
     - partition +301.0 ps clk_core setup; top +26.7 ps setup, hold +10.0 ps
       (FF); sign-off read one top pin at 323.7 ps of slew
   * - ``spare_layout_2``
     - budgets from the top
     - partition +0.9 ps in the flow, +10.1 ps setup and +8.3 ps hold in
       sign-off; the top missed its layout bound on ``core_rst_n`` by 50.2 ps
       (591 ps inside partition 0), and the flat shift check missed by 18.1 ps
       into partition 3
   * - ``spare_layout_3``
     - ``core_rst_n`` bounded to 480 ps in the partition's layout
     - 583 hold buffers and reset buffers; detailed routing stopped at 19
       violations at the deskew buffers' pins
   * - ``spare_layout_4``
     - bound eased to 540 ps, the top's 741 ps less its 200 ps
     - routed clean; sign-off read three partition pins at 364 ps of slew
       (limit 320 ps), which the routed partition leaves without a repair
       stage; top path delay +86.8 ps
   * - ``spare_layout_5``
     - an ECO stage on the routed partition, as at the top
     - its detailed route left three shorts at the deskew buffers' pins
   * - ``spare_layout_6``
     - slew and load repaired to 90% at every stage of the partition, as at
       the top
     - routed clean with no slew miss; the ECO stage resized two cells and
       stopped at -0.5 ps on ``word_data`` at the 670 ps budget
   * - ``spare_layout_7``
     - the word outputs' budget at 660 ps, 24 ps over their share
     - partition +4.3 ps setup in the flow; every own check of the base passed
       but the port shares, where the top took 596.4 ps (611.4 ps with the
       gap) of the control inputs' 600 ps, and the flat check, which missed
       by 1.5 ps from ``ring_ready`` into the ring buffer's stall registers
   * - ``spare_layout_8``
     - the control inputs' budget at 630 ps; the top's layout takes 20 ps
       off ``ring_ready``, because the flat check counts the port from the
       mean arrival over both levels, which the partitions' later registers
       move after the top's own mean
     - every own check of the base passed (below)

The final levels
----------------

Run ``spare_layout_8`` (commit 2be7305) gave the final levels, with final
DEFs c5c85e46 (partition) and fc2136a0 (top) by sha256, and ``make
spare-checks`` passed every own check on them (``runs/checks/spare/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Partition
     - Top
   * - Scan shift, spare flops off the chains
     - every flop shifted, spares on no chain
     - 3,885 flops, 50 spares
     - 22,392 flops, 265 spares (partitions' included)
   * - Reset state
     - no control output unknown
     - pass
     - pass
   * - Hold-buffer area
     - 8%, 10%
     - 1.87%
     - 4.59%
   * - clk_core skew in a partition, across levels; insertion
     - 80 ps, 100 ps; 595 ps
     - 9.4 to 19.9 ps
     - 46.9 ps; 427.4 ps (SS)
   * - rx_clk skew, insertion
     - 80 ps, 350 ps
     - 47.9 ps, 236.6 ps
     - 48.0 ps, 239.2 ps
   * - SLVT share
     - at most 32%
     - 1.78%
     - 3.75%
   * - Utilization; channels
     - as released
     - 0.570
     - 0.692; partitions 10.04 to 11.88 um, banks 10.92 to 11.35 um
   * - Flat timing, func and shift, SS and FF
     - no negative slack
     -
     - func setup +20.3 ps (SS), hold +10.1 ps (FF); shift setup +160.0 ps (SS)
   * - PHY capture from the pin
     - no negative slack
     - SS +113.1 ps setup with no insertion, +463.1 ps with 350 ps, +262.8 ps with the built tree; hold +1,049.2 ps or more
     -
   * - Spare map
     - every register within 30 um (partition) and 50 um (top)
     - 18.8 um
     - 41.4 um
   * - Port shares against the budgets
     - within each budget
     -
     - all five (table above)

The self-tests of the spare map (a reach of 10 um) and of the port shares
(the released budgets) failed as they must.

The top was laid out again after this record with the alignment time-out in
its RTL (run ``realign_top_layout``, final DEF 8886a19b), and the partition
rebuilt to c5c85e46. Its figures are in ``runs/realign_timeout.rst``.
