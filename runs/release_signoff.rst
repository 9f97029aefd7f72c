Both levels from a clean checkout
=================================

Run ``release_signoff``: ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a
fresh clone of commit 2ed07e8 with an empty build folder. It built both
levels to GDS, ran every own check on the routed levels and then the whole
sign-off of the partition and of the top, one after the other, and recorded
sign-off's figures in ``runs/signoff.csv``. The own checks wrote
``runs/checks/``; both are copied from that clone.

Layout
------

The layout took about ten minutes at four threads. Both levels routed with
no violation. The top's bump array written from the routed straps equalled
the committed one, so the target's comparison passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - scan shift (``check-scan-shift``)
     - pass, 3,885 of 3,885 flops on 10 chains, longest 407
     - pass, 22,358 of 22,358 flops on 60 chains, longest 407
   * - state after reset (``check-reset-state``)
     - pass, 47 control outputs known
     - pass, 201 control outputs known
   * - hold-buffer area (``check-hold-buffers``)
     - pass, 2.86% (limit 8%): crossing 1.64, scan 0.76, macro 0.44
     - pass, 6.27% (limit 10%): macro 2.60, scan 2.28, crossing 1.40
   * - clock trees (``check-clock-tree``)
     - pass, ``clk_core`` skew 7.2 ps; ``rx_clk`` skew 57.6 ps, insertion
       263.3 ps
     - pass, ``clk_core`` flat insertion 319.0 ps, skew across levels
       60.6 ps; ``rx_clk_N`` skew 57.6 ps, insertion at most 265.9 ps
   * - flat timing (``check-flat-timing``)
     -
     - pass in func and shift at SS and FF; func SS setup +38.7 ps
       (``clk_core``), FF hold +9.3 ps (``rx_clk_N``) and +9.8 ps
       (``clk_core``); shift SS +0.6 ps on the reset bypass into partition 0
   * - cell mix and layers (``check-cell-mix``)
     - pass, SLVT 0.01%, signal wires on M1 to M5, utilization 56.4%
     - pass, SLVT 5.93%, signal wires on M1 to M7, channels 10.04 to
       11.88 um, bank channels 10.92 to 11.35 um
   * - PHY capture (``check-phy-capture``)
     - pass; routed with the built tree, SS +283.2 ps setup and +1,191.8 ps
       hold, FF +231.8 and +1,281.0 ps
     -

The top's hold buffers rose from 3.47% to 6.27% with the grid over the
partitions: the tree builder then hung the bank clock gates where the banks
lead their registers by 23.3 and 18.4 ps rather than 38.3 and 37.8 ps, so the
bank inputs took 2,243 buffers. The shift-mode margin of 0.6 ps belongs to
the path from the top's ``core_rst_n`` through the test-mode reset bypass
into partition 0's read masks, bounded at 891 ps by the project's reset
constraints; it is listed among the known weaknesses of the specification.

Sign-off
--------

The partition's whole run ended ``SIGNOFF PASS`` with 27 checks passed, as
in run ``partition_signoff_pass``: setup +78.4 ps (SS), hold +8.5 ps (FF),
16.99 mW, IR drop 0.21%, 58.2% utilization, coverage 100% of lines and
branches, mutants 86.7% (control 90%).

The top's whole run ended ``SIGNOFF FAIL`` with 28 checks passed and one
failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 496 s
           fail slew/func/SS: 1 pins over; worst rebuffer17197/A 0.3459 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer17197/A 0.3459 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1346 s

The pin is the input of a timing repeater at (75.6, 244.9) um, at the end of
a 147 um net from the repeater ``wire35813`` by partition 3, routed on M7
down the channel beside the tile once the top's own M7 straps stood over the
partitions. The flow's repair judged it on estimated wires. The two items
stand in ``signoff/pending`` (added after this run, so the run itself ended
FAIL rather than OPEN) until an ECO stage on the routed top mends them.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Value
   * - Setup slack, SS, own paths
     - +55.1 ps (func), +116.5 ps (shift)
   * - Hold slack, FF, SS, TT
     - +9.9 ps, +31.7 ps, +17.8 ps
   * - Clock skew, latency of the top's registers
     - 43.7 ps, 265.3 ps
   * - Power at SS, macros
     - 146.3 mW, 130.7 mW (16 banks 62.6 mW, 4 partitions 68.0 mW)
   * - Static IR drop
     - 1.77% (11.1 mV), limit 2.3%
   * - Utilization, placed cells
     - 52.3%, 52,281
   * - Coverage, mutants
     - 99.5% of lines, 98.6% of branches; 86.7% (control 100%)
   * - DRC, router violations
     - 0, 0

The partition's drop (0.21%) and the top's (1.77%) add to 1.98% against the
3% per rail.

The whole ``make signoff`` took 78 minutes of wall time (416 minutes of
processor time): about 10 for the layout, 3 for the own checks, 16 for the
partition's sign-off and 49 for the top's, of which the top's DRC took 2,956
seconds and its mutants as long, side by side.

The same layout, rebuilt by ``make route-top`` in the main build folder (the
same DEF), was signed off once more with ``signoff/pending`` in place (run
``top_signoff_open``): ``SIGNOFF OPEN`` with 29 checks passed, ``electrical``
open, and ``record`` passing against the figures of this run.
