Release 1.1
===========

Release 1.1 is commit d530c93, release 1.0 with ECO 1 (the link fault
record). It was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS="-j 6"`` ran once (run ``release_1_1``, 152.6
minutes), at four threads for every layout and tool run. It rebuilt release
1.0 from its unchanged RTL and scripts, both levels to GDS and the top's ECO
stage, then applied ECO 1's patches, synthesized the patched RTL, ran ECO
1's layout stage on release 1.0's final top, ran the own checks on the final
levels and on the ECO's top and the register file's unit testbench, the
whole sign-off of the partition, of release 1.0's top and of ECO 1's top,
each with the release bars, and built the hand-off views of the partition
and of the ECO's top.

.. code-block:: text

   ECO1: 203 cells added, 0 removed, 0 moved, 307 nets rerouted
   SCAN SHIFT PASS                       (partition and release 1.0's top)
   RESET STATE PASS
   HOLD BUFFERS PASS: 2.86% of cell area, limit 8%
   HOLD BUFFERS PASS: 4.77% of cell area, limit 10%
   CLOCK TREE PASS
   FLAT TIMING PASS (func slow), (func fast), (shift slow), (shift fast)
   CELL MIX PASS
   Floorplan check of link_partition: passed
   Floorplan check of guillemot_cti: passed
   PHY CAPTURE PASS (SS), (FF)
   SCAN SHIFT PASS                       (partition and ECO 1's top)
   RESET STATE PASS
   HOLD BUFFERS PASS: 2.86% of cell area, limit 8%
   HOLD BUFFERS PASS: 4.76% of cell area, limit 10%
   CLOCK TREE PASS
   FLAT TIMING PASS (func slow), (func fast), (shift slow), (shift fast)
   CELL MIX PASS
   Floorplan check of guillemot_cti: passed
   pass test=edges (80 ms)               (the register file's unit testbench)
   SIGNOFF PASS link_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL guillemot_cti (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL guillemot_cti_eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults
   HANDOFF TIMING VIEWS PASS (link_partition)
   HANDOFF LAYOUT VIEWS PASS (link_partition)
   HANDOFF TIMING VIEWS PASS (guillemot_cti)
   HANDOFF LAYOUT VIEWS PASS (guillemot_cti)

The lines are those of the console log, in order, with the results of
repeated lines joined. The whole sign-off excerpts are in
``runs/signoff/release_1_1/`` and the own checks of ECO 1's top in
``runs/checks/eco1/``. The target exits with 2, since two sign-offs failed.
The committed bump array matched both final top DEFs.

Rebuild of release 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - Result
     - sha256
   * - ``guillemot_cti`` routed DEF
     - 0c4a3f456012cf6e77b42a8d228ddd86f0522bc70e0833894805e33edb62739a
   * - ``link_partition`` routed DEF
     - 819c319910a7e7f88eb79938085e594c3a4dd89a8530c00312f01638baec19e2
   * - ECO 1's final DEF
     - 669689dbc77a3bfafde8a69091a67073c0768c836b8b1fccaedc7d86c6b93745

Both routed DEFs equal release 1.0's record, and ECO 1's final DEF equals
the one of the main build (run ``eco1_layout_next_to_loads``). The ECO stage
added 203 cells and moved or removed none.

Sign-off
--------

Each configuration ran whole with ``--release``, one after the other, at
``-j 6``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Power, IR drop
     - Coverage, mutants
     - Failed
   * - ``link_partition``
     - SIGNOFF PASS, 28 passed
     - +78.4 ps, +8.5 ps
     - 16.99 mW, 0.21%
     - 100% and 100%; 26 of 30, 18 of 20
     - none
   * - ``guillemot_cti`` (release 1.0's top)
     - SIGNOFF FAIL, 28 passed
     - +36.7 ps, +7.1 ps
     - 145.65 mW, 1.77%
     - 99.55% and 98.66%; 25 of 30 (bar 26), 20 of 20
     - mutants
   * - ``guillemot_cti_eco1``
     - SIGNOFF FAIL, 29 passed
     - +38.2 ps, +7.1 ps
     - 145.71 mW, 1.77%
     - 99.55% and 98.66%; 27 of 30, 20 of 20
     - goals: nets_rerouted 660, at most 400 (pending)

The clean clone had no lock beside it, so every run reads lock as not
applicable. ``signoff lock`` in the working checkout, whose locked files are
those of d530c93, gave LOCK PASS with none of the 36 locked files missing or
changed.

ECO 1's frozen check passes with no change to ports, pins, pin order,
outline, placement or clock tree but the listed exceptions, and its
equivalence checks prove all 6,860 registers of the ECO's netlist against
the patched RTL's synthesis and against the patched RTL. Its goals pass but
one: 203 cells added (at most 250), none removed, and 660 nets routed again
against at most 400.

The top's mutant check caught 25 of 30 where release 1.0's run had caught 26
of the same draw. Two mutants stayed survivors because their proof or the
analysis of their changes had not decided within the check's time-out:
``ring_reader.v:55`` (equivalent, as ``tests/README.rst`` shows) and
``event_crc.v:35`` in partition 1 (the CRC clock gate's enable stuck at 1).
ECO 1's run of the same check decided both, the first proved equivalent and
the second set aside as a change that only the gate's test pin could make.
The top's configuration now gives every tool twice its time-out
(``patience = 2``, commit 643d061), and the top's whole sign-off ran again
on the same build (run ``release_1_1_top``, 59.2 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3546 s
   SIGNOFF PASS guillemot_cti: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

It caught 26 of 30 and 20 of 20 as release 1.0's run had: ``event_crc.v:35``
was set aside and ``ring_reader.v:55`` stayed a survivor, with the other
three that ``tests/README.rst`` lists. Every other figure equals the first
run's (``runs/signoff/release_1_1/guillemot_cti_patience.txt``). The
partition's and ECO 1's configurations keep the default time-outs, under
which both decided their mutants in run ``release_1_1``.

Own checks
----------

Every own check passed on both tops and on the partition; the figures of
ECO 1's top are in ``runs/checks/eco1/``, those of release 1.0 unchanged in
``runs/checks/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0's top
     - ECO 1's top
   * - Scan shift, flops through 60 chains
     - 22,358, longest 407
     - 22,392, longest 407
   * - Control outputs unknown after reset
     - 0 of 201
     - 0 of 201 (``irq`` among them)
   * - Hold buffers: share of cell area (crossing, macro, scan)
     - 4.77%
     - 4.76% (1.89, 0.30, 2.57), 4,052 buffers
   * - clk_core skew across levels, insertion at SS
     - 44.6 ps, 414.4 ps
     - 44.5 ps, 414.4 ps
   * - rx_clk skew, insertion
     - 57.6 ps, 265.8 ps
     - 57.6 ps, 265.8 ps
   * - Flat timing: func setup SS, func hold FF, shift setup SS
     - +27.9 ps, +5.5 ps, +90.7 ps
     - +27.2 ps, +5.5 ps, +90.7 ps
   * - SLVT share of cells
     - 4.92%
     - 4.90%
   * - Floorplan
     - passed
     - passed

The PHY capture check passed at SS and FF on the routed partition, and the
register file's unit testbench (``+test=edges``) passed.

Hand-off
--------

``make handoff-eco1`` wrote the views of the partition and of ECO 1's top
and read each back: HANDOFF TIMING VIEWS PASS and HANDOFF LAYOUT VIEWS PASS
for both. Hold from the hand-off views, worst over both modes (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``link_partition``
     - +26.2
     - +16.5
     - +8.9
   * - ECO 1's top, partitions by their models
     - +28.9
     - +16.8
     - +5.5

Flat clock insertion of ``clk_core`` from the port is 414.4 ps at SS and
240.9 ps at FF over 10,950 registers, 34 more than release 1.0's.

What stays open
---------------

- ECO 1's top misses its own goal on nets routed again, 660 against 400, and
  is listed in ``signoff/pending`` (``runs/eco1.rst``). With the release bars
  an open item fails, so ECO 1's sign-off ends SIGNOFF FAIL on that item
  alone, and release 1.1 is not signed off.
- Flat hold at FF stays +5.5 ps and the top's sign-off hold +7.1 ps, under
  the 10 ps that the repairs aim at.
- The routed write-bank lead stays 59.7 ps, about 10 ps over its window.
- Not run: LVS at the chip with the hand-off netlists, a timing run of the
  chip with the hand-off models.
