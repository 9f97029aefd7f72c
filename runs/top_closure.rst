Top closure: slew, bank clock lead and the reset bypass margin
===============================================================

The top of run ``release_signoff`` passed every check but electrical, where one
pin was over the slew limit at SS in both modes:

.. code-block:: text

   electrical  slew/func/SS   0.3459 ns against 0.32 ns at rebuffer17197/A
   electrical  slew/shift/SS  0.3459 ns against 0.32 ns at rebuffer17197/A

The pin is the far end of a 147 um M7 net (37 fF) driven by a BUFx2 repeater
in the channel between partitions 2 and 3, running south beside the tile. The
flow's own extraction read it at 333.0 ps. Its global-route stage had already
warned that it could not meet the limit there (``RSZ-9430 ... such as
wire35813/Y``) and setup repair then took out 1,092 buffers. Nothing after
global routing looked at slew again, and the repairs aimed at 100% of a limit
that sign-off's extraction reads about 4% higher.

The same runs left the bank clock gates where the banks led their registers by
only 18.4 and 23.3 ps on the placed design. The tree builder had hung three
levels of buffers under each gate, one leaf buffer for every bank, so the
gated branch took 104 to 108 ps from the gate's output to the bank pins and
no tap on the register tree could give the planned 40 to 50 ps. The bank
inputs then took 2,243 hold buffers.

Fixes
-----

- Slew and load are repaired to 90% of their limits at every repair of the
  flow, the one on the global routes included (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 10). The final report lists every pin over its limit at
  each corner.
- An ECO stage on the routed top (``make final-top``) reads the routed database
  with its extracted parasitics at both corners, gives every net with a pin
  over 95% of the 320 ps slew limit the smallest stronger driver that brings it
  under, repairs setup and hold where they miss, and then legalizes, routes the
  changed nets, extracts and writes the database, DEF, netlist and GDS that
  sign-off reads. With nothing to mend it says so and passes the routed
  database on unchanged.
- The clock structure script builds the gated branches itself: one buffer
  beside each mirrored pair of banks, the gate in the middle of its eight
  buffers, and the tap on the register tree and the buffer size chosen
  together for the lead. The branch is then marked as a clock net and kept from
  the later repairs.
- The layout bounds ``core_rst_n`` 150 ps under the 891 ps reset bound, so that
  the test-mode path into partition 0 keeps a margin when both levels are
  timed flat.

Trials that failed
------------------

- A second repair of slew and load after setup repair on the global routes,
  with the 10% margin, buffered 2,618 nets; without the margin it still
  buffered 5,007. Both times the buffers in the channel between partitions 1
  and 2 left it unroutable (``GRT-1285``: 1,640 nets must cross an edge of
  1,446 tracks, then ``GRT-0232``). The pass was dropped, and the margin is
  kept on the stock repairs.
- The first ECO stage ran the stock slew repair with a 5% margin on the routed
  top. It added 715 buffers in 485 nets, rerouted 2,456 nets, and detailed
  routing stopped with 10,269 violations (``DRT-9910``), after which the
  extractor refused the layout (``RCX-0577``). The stage now changes drivers
  only.
- With the bank branches left to the later repairs, the global-route repair
  inserted two and three levels of load buffers under the gates, which spread
  the read clocks of the banks from 300 to 452 ps. The hold buffers still fell
  to 4.86%, but the branches are now kept as built.

Results
-------

Both columns come from the own checks on the routed top, the bank figures from
the register arrivals at each bank port, averaged, against the bank clock pins,
on the flow's extracted parasitics. The lead on the placed design is what the
clock structure script prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``release_signoff``, 2ed07e8)
     - After (``top_closure``, 59b98fc)
   * - Worst slew, flow extraction
     - 333.0 ps (sign-off 345.9 ps)
     - 275.9 ps
   * - Bank lead on the placed design, write and read
     - 18.4 and 23.3 ps
     - 49.1 and 47.2 ps
   * - Bank lead routed, SS, write and read
     - 22.5 and 15.9 ps
     - 59.7 and 52.4 ps
   * - Bank lead routed, FF, write and read
     - -1.2 and -1.4 ps
     - 29.4 and 28.1 ps
   * - Bank write-side setup, SS
     - +102.0 ps
     - +123.9 ps
   * - Bank read-side setup, SS
     - +300.7 ps
     - +258.9 ps
   * - Bank write-side hold, FF
     - +27.2 ps
     - +18.9 ps
   * - Hold buffers, top
     - 5,428, 453.1 um2, 6.27%
     - 4,042, 331.6 um2, 4.77%
   * - of which crossing, macro, scan
     - 1.40%, 2.60%, 2.28%
     - 1.89%, 0.30%, 2.57%
   * - Top cells
     - 52,281
     - 48,604
   * - Flat setup, func SS / shift SS
     - +38.7 / +0.6 ps
     - +27.9 / +90.7 ps
   * - Flat hold, FF
     - +9.3 ps
     - +5.5 ps
   * - clk_core insertion, skew across levels
     - 319.0, 60.6 ps
     - 414.4, 44.6 ps

The routed lead is about 10 ps above the placed one at SS, because routing adds
more to the wide register tree than to the one-buffer branch, so the write
banks lead by 59.7 ps against the planned 50. The clk_core insertion rose by
95 ps: the tree builder now keeps 58 ps of its skew limit for a tree with skew
on purpose (``CTS-0911``), where it kept none before; the insertion stays
under the 595 ps limit and the skew across levels fell. The flat hold margin
at FF is 5.5 ps over the 8 ps uncertainty, below the 10 ps that the repairs aim
at; the flow's extraction reads the same 5.5 ps on the routed top, and the ECO
stage repairs hold only where it misses.

Not run here: the whole sign-off of this layout, which the release run makes.
