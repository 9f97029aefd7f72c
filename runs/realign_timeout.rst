Alignment time-out on the spare base
====================================

At ORBIT_LENGTH 12 the block could realign once an orbit for ever after a
forced realignment, when links 8 to 15 send 44 to 47 blocks after links 0
to 7. The links arm when they see ``realign_req`` fall. After a failed
alignment the controller realigned only when the links that did align
overflowed, so the links armed again a fixed time after the late links'
marker, about 199 ns. The early links' next marker comes one orbit (299.4 ns)
less the skew after that marker, so with more than about 100 ns of skew it
always passed before they armed, and every attempt failed the same way. The
project's testbench ran ORBIT_LENGTH 24, where this cannot happen.

The fix
-------

``eco/realign_rtl.patch`` gives an alignment up 156 core cycles (139 ns)
after the first link aligned, if not every link has aligned by then, and
realigns at once. The patch is applied after ECO 1's to the spare base's
sources, so the base and ECO 2 carry it and the released RTL stays as it
is. A probe in a scratch copy of the RTL (not committed) timed the margins
on both sides:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - Last link aligned after the first, 47-block skew run (117.3 ns)
     - 133 core cycles at the controller
     - the time-out at 156
   * - Time-out after the first link's alignment in its receiver
     - 142 to 144 ns
     - later than the last legal link, about 121 ns at 120 ns of skew
   * - Links armed again after the first link's alignment
     - 166 to 168 ns (seven time-outs, realign run)
     - before the missed links' next marker, 179.4 ns at ORBIT_LENGTH 12 and
       120 ns of skew

The margin at the worst corner is therefore about 11 ns toward the next
marker and about 20 ns toward legal skew. A longer orbit only widens the
first.

The message model gained the time-out as a rule that may fire at any moment
while some partition has aligned and another has not (run
``realign_model``, commit 7d0f81c). ``make model`` passed, the handshake run
with 60,920 states against 55,868 without the rule.

The failing run first
---------------------

``eco/realign_tb.patch`` extends the realign run. It rebuilds the links on a
12-crossing orbit, links 8 to 15 each 44 to 47 blocks late with no bit
offset, and makes ten forced realignments, one in each tenth of the orbit in
random order. After each one STATUS must show RUNNING within 700 core
cycles, the first event must be a marker event, two events must reach the
ring port within 1,100 cycles, and REALIGN_COUNT must rise by 1 or 2. The
bounds are derived in the patch. On the RTL without the time-out
(``make spare-unmended-bench``, run ``realign_bench``, commit 7d62f9b) the
run fails at the second forced realignment:

.. code-block:: text

   BENCH FAIL at 10839.800 ns: STATUS shows no RUNNING 721 core cycles after
   FORCE_REALIGN at block 111 of the orbit
   SPARE UNMENDED BENCH PASS: the realign run fails without the alignment time-out, as it must

In a scratch copy of the testbench that went on after a stuck force, four of
the ten forces at seed 8 hit the failing phase (blocks 111, 32, 15 and 1 of
the orbit). Each was watched for 60,247 core cycles with no RUNNING and no
event, and REALIGN_COUNT rose 179 times, once every 336 cycles. The
unmended realign run failed at every seed from 1 to 16.

With the time-out the same forces end as follows (seed 8):

.. list-table::
   :header-rows: 1

   * - Force at block
     - REALIGN_COUNT rise
     - RUNNING after (core cycles)
     - Two events after (core cycles)
   * - 36, 88, 60, 76, 57, 101
     - +1
     - 219 to 408
     - 648 to 830
   * - 111, 32, 15, 1
     - +2
     - 437 to 532
     - 841 to 956

Over seeds 1 to 16 the mended run passed at every seed, with 3 to 5 forces
realigning twice, at worst 564 cycles to RUNNING and 965 to two events.

The faults run's overflow case made link 2 run two events ahead, so that it
aligned alone and overflowed while the controller waited. With the time-out
it no longer overflows: the patch checks that REALIGN_COUNT rises twice, the
second time between 130 and 176 core edges after link 2's header, with no
fault and no interrupt, before link 2 would have written its 65th word (193
cycles). The overflow cause is now tested with the reads stopped: ENABLE is
cleared with quads 1 to 3 in rx reset, links 0 to 3 overflow, FAULT_LINKS
reads 0x000F and LINK_STATUS shows OVERFLOW. On the unmended RTL that case
fails as it must (REALIGN_COUNT reads 6 at 177 edges, expected 7).

.. list-table::
   :header-rows: 1

   * - Bench
     - Without the time-out
     - With it
   * - Realign run, short-orbit case
     - fails at the second force
     - 10 forces recover (``make spare-function``)
   * - Faults run, link aligned alone
     - fails (overflow at 196 to 204 edges)
     - passes (time-out at 160 to 163 edges)
   * - Other ten runs
     - pass
     - pass; all twelve in 12.1 s

Layout
------

The partition's RTL is unchanged, and its layout rebuilt to the recorded DEF
c5c85e46. The top was laid out again from synthesis with the released
settings (run ``realign_top_layout``, commit 7d62f9b, final DEF 8886a19b by
sha256), and ECO 2's metal-only stage ran on it unchanged (run
``realign_eco2_layout``, final DEF 2aee0173):

.. code-block:: text

   ECO before slow: setup 16.6 ps, hold 15.7 ps
   ECO before fast: setup 188.3 ps, hold 9.2 ps
   ECO2: 17 spares used, 22 nets touched
   ECO2 routed slow: setup 1.7 ps, hold 15.7 ps
   ECO2: 0 cells added, 0 removed, 0 moved, 0 resized, 22 nets rerouted

Every own check passed on the base (``make spare-checks``) and on ECO 2's
top (``make eco2-checks``). The synthesized top has 22,333 cells against
22,498 before (sign-off's count), yet the routed top came out with 5,013 more
cells:

.. list-table::
   :header-rows: 1

   * - Figure (own checks)
     - ``spare_layout_8``
     - ``realign_top_layout``
   * - Top cells
     - 49,212
     - 54,225
   * - Hold buffers at the top, crossing / macro / scan paths
     - 4.59% (940 / 274 / 2,523)
     - 6.63% (3,108 / 464 / 2,386)
   * - Partitions' mean clk_core arrival
     - 387 to 412 ps
     - 358 to 383 ps
   * - clk_core skew across levels, insertion
     - 46.9 ps, 427.4 ps
     - 57.0 ps, 402.7 ps
   * - SLVT share at the top
     - 3.75%
     - 5.55%
   * - Flat func setup (SS), hold (FF)
     - +20.3 ps, +8.8 ps
     - +14.4 ps, +9.2 ps
   * - Flat shift setup (SS)
     - +160.0 ps
     - +80.7 ps
   * - Top's shares of the partition's port groups (flow + 15 ps)
     - 592.3, 609.7, 581.9, 585.9, 579.0 ps
     - 593.7, 622.3, 636.8, 592.9, 560.0 ps
   * - ECO 2's flow slack, SS, after routing
     - +38.6 ps
     - +1.7 ps

The new tree clocks partitions 0 to 2 38 to 51 ps earlier than before
(partition 3 by 4 ps) while the top's insertion fell by 24.7 ps, and the
crossing paths (across a partition port or between clocks) took 2,168 more
hold buffers. We did not trace why an eight-bit counter moved the tree this
far. The synthesized netlist differs throughout, and the placement and the
tree follow it. Every figure stays inside its target. ECO 2's flow slack of
+1.7 ps is the static ``test_mode`` path through the reset bypass into the
alignment controller, which gained the load of the spare NOR2 that qualifies
the hold; sign-off holds ``test_mode`` by case analysis and does not time it.

The own check of the top's shares of the partition's port groups passed
against the budgets of 630 to 670 ps, and the words outputs came closest
(636.8 ps with the 15 ps gap). The hand-off views of the base and of ECO 2's
top were written and read back (run ``realign_handoff``), with top hold of
+15.7, +14.2 and +9.2 ps at SS, TT and FF.

Sign-off
--------

Each configuration ran whole in the working build, one after the other,
without the release bars (consoles in ``runs/signoff/realign/``). The two
tops ran with ``--record``, since their figures moved.

.. code-block:: text

   SIGNOFF PASS link_partition_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 163 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS guillemot_cti_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before (``spare_top_signoff``, ``eco2_signoff``)
     - After (``realign_top_signoff``, ``realign_eco2_signoff``)
   * - Synthesized top cells
     - 22,498 (ECO 2: 22,344)
     - 22,333 (ECO 2: 22,337)
   * - Setup, hold (top)
     - +61.9 ps, +8.9 ps
     - +52.7 ps, +9.1 ps
   * - Power at SS
     - 144.67 mW (ECO 2: 144.68 mW)
     - 145.60 mW
   * - Top's shares in sign-off's parasitics
     - 570.4, 583.2, 573.1, 565.6, 571.7 ps
     - 564.8, 595.2, 625.4, 581.3, 556.3 ps

The partition's figures are unchanged (+12.5 ps, +9.1 ps, 16.78 mW), and its
record check compared them and passed. The mutant check left four
survivors at the top, all listed with their reasons in ``tests/README.rst``,
and none lies in the time-out's logic.

Not run here: the short-orbit case on the final netlists outside sign-off's
own gate-level runs. The release run is recorded in ``runs/release_1_4.rst``.
