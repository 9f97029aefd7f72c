ECO 2: short core reset, metal only
===================================

ECO 2 fixes the short core reset on the spare base's final top by joining
spare cells with wires and vias alone (specification, Spare base and ECO 2).

The failing run first
---------------------

The testbench patch ``eco/eco2_tb.patch`` extends the resets run: 16 core
reset pulses of 0.2 to 2.6 ns start across a SCRATCH write's address phase
in 0.25 ns steps and end before the request rises. After each write, SCRATCH
is read once CORE_IN_RESET has fallen and must hold its reset value after
ERROR and the written value after OKAY. Three long resets follow, with a
write just after BRIDGE_STATUS reads 0 and a write and a read at the fifth
hclk edge after ``core_rst_n`` rises. On the spare base's RTL the run fails
at the first pulse (``make eco2-base-bench``):

.. code-block:: text

   BENCH FAIL at 13183.800 ns: SCRATCH reads 0x5c000000 after a write answered
   ERROR, with a 0.2 ns core reset from 0.125 ns after the edge that opens the
   address phase, expected 0x00000000

15 of the 16 pulses show the fault. The reset window sweep
(``tb/reset_window_tb.sv``, ``make eco2-base-window-bench``) fails on the
base in functional mode with 113 failing writes at 95 of its 192 points, all
at the lower end and at reset lengths of 4.5 ns or less.

The same run on the final netlists, with cell models that carry no delays
(``make eco2-base-netlist-bench`` and ``eco2-netlist-bench``, run
``eco2_netlist_benches``), fails on the base's final top and partition with
the same line at the same time, and passes on ECO 2's final top with the
base's partition, as on the RTL. Each takes 67 to 122 s, so neither is in CI.

The fix
-------

``eco/eco2_rtl.patch`` adds a four-bit counter ``reset_hold`` to the core
register file. It clears in reset, counts to 15 and stops, and while it is
below 15 and ``test_mode`` is low, ``request_last`` loads 1 as in reset. The
window of 15 core cycles lies between the latest request raised before the
slave sees the reset (cycle 9) and the earliest access after CORE_IN_RESET
falls (cycle 22), with 6 cycles of margin at each end. The derivation is in
the specification.

.. list-table::
   :header-rows: 1

   * - Bench
     - Spare base
     - ECO 2
   * - Released testbench, 12 runs, with the extended resets run
     - resets fails, 11 pass
     - 12 pass (``make eco2-bench``)
   * - Sweep, functional mode
     - 113 failing writes
     - 1,281 writes pass
   * - Sweep, test mode
     - 450 writes pass
     - 450 writes pass

Scratch copies with other hold lengths ran the same sweep: holds of 8 to 21
cycles passed, 6 and 7 failed at the lower end, and 22 and 24 hung the bus at
the upper end. A hold without the test-mode qualification failed the
test-mode sweep with 54 writes. The released testbench alone catches holds
of 6 and 24 cycles but not 22, so the sweep is the test of the upper end.

Metal-only layout
-----------------

``flow/scripts/eco2.tcl`` works on the base's final top database. It finds
the edge detector's register, the synchronized core reset and the buffered
``test_mode`` by query, takes the counter from the clk_core cluster nearest
the register (its four flops, three XOR2, three AND2, an inverter and four
OAI21) and the hold's NOR2 and OR2 from the nearest cluster, and joins them.
The flops give only QN, so each stores its bit inverted and QN is the bit.
Every touched net loses its wires and is routed in ECO 1's held route, which
holds every other net's wires as fixed metal.

The first attempt ran on a base top that still missed its own reset bound
(run ``eco2_layout_1``, base ``spare_layout_2``): the ECO itself routed 22
nets clean with 17 spares, and the stage failed only on the base's -50.2 ps.
The second ran clean on base ``spare_layout_7`` (run ``eco2_layout_2``, 21
nets routed again), which was laid out again after it. On the final base (run
``eco2_layout``, commit 2be7305, final DEF c0a32e06 by sha256) the stage
ended clean:

.. code-block:: text

   ECO2: counter from spare cluster 06 on clk_core, hold gates from cluster 09
   ECO2: 17 spares used, 22 nets touched
   ECO2 held route: 22 nets routed, 0 of them released at violations, 0 violations left
   ECO2 routed slow: setup 38.6 ps, hold 26.0 ps
   ECO2 routed fast: setup 200.2 ps, hold 9.6 ps
   ECO2 route check: 0 router violations, 0 antenna violations, 0 wiring faults
   ECO2: 0 cells added, 0 removed, 0 moved, 0 resized, 22 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 2
   * - Cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - Nets routed again
     - at most 100
     - 22 (19 new, the reset copy, the edge detector's old D net and two tie
       nets)
   * - Spares used
     -
     - 17 (cluster 06: four SDFHx1, three XOR2, three AND2, an INVx2, four
       OAI21; cluster 09: NOR2, OR2)
   * - Worst setup, hold of the changed ends (flow's extraction)
     - no negative slack
     - counter flops +514.7 ps, +35.6 ps; ``request_last`` +362.6 ps, +59.4 ps
   * - Longest nets routed again
     -
     - ``eco2_reset_hold_full`` 65.1 um, the reset copy 57.6 um, both up to M7
   * - Top setup and hold, before and after
     - no negative slack
     - +38.6 ps and +9.5 ps before, +38.6 ps and +9.6 ps after
   * - Own checks on ECO 2's top (``make eco2-checks``)
     - every check passes
     - all pass (``runs/checks/eco2/``); flat func setup +20.1 ps (SS), hold
       +8.9 ps (FF), shift +159.9 ps

Timing closed with the spares alone, so the spare plan needed no change.
ECO 1's unit testbench of the register file is not run on ECO 2, because its
first access comes inside the hold (specification, Known weaknesses).

Sign-off of ``guillemot_cti_eco2`` in the working build, without the release
bars (run ``eco2_signoff``, excerpt in ``runs/signoff/spare_eco2/``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 117 s
   PASS  rtl          6 of 6 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS guillemot_cti_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run, from a clean clone with the release bars, is run ``release_1_4`` (``runs/release_1_4.rst``).

The stage ran again unchanged on the base laid out with the alignment
time-out (run ``realign_eco2_layout``, final DEF 2aee0173): the same 17
spares, 22 nets routed again and no cell added, removed, moved or resized
(``runs/realign_timeout.rst``).
