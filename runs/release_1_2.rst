Release 1.2
===========

Release 1.2 is commit 7c52bba: release 1.0 with ECO 1 (the link fault
record), whose layout stage routes the ECO's nets with every other net's
wires held (``runs/eco1.rst``), every sign-off configuration at twice the
tools' time-outs (``patience = 2``) and no pending item. It was cloned into
an empty folder with the specification's locked limits beside the clone, as
CI's checkout has them, and with an empty build folder, and
``make signoff SIGNOFF_FLAGS="-j 6"`` ran once (run ``release_1_2_final``,
138 minutes), at four threads for every layout and tool run. It
rebuilt release 1.0 from its unchanged RTL and scripts, both levels to GDS and
the top's ECO stage, then applied ECO 1's patches, synthesized the patched
RTL, ran ECO 1's layout stage on release 1.0's final top, ran the own checks
on the final levels and on the ECO's top and the register file's unit
testbench, the whole sign-off of the partition, of release 1.0's top and of
ECO 1's top, each with ``--release``, and built the hand-off views of the
partition and of the ECO's top.

.. code-block:: text

   ECO1: 200 cells added, 0 removed, 0 moved, 323 nets rerouted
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
   pass test=edges (42 ms)               (the register file's unit testbench)
   SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS guillemot_cti_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   HANDOFF TIMING VIEWS PASS (link_partition)
   HANDOFF LAYOUT VIEWS PASS (link_partition)
   HANDOFF TIMING VIEWS PASS (guillemot_cti)
   HANDOFF LAYOUT VIEWS PASS (guillemot_cti)

The lines are those of the console log, in order, with the results of
repeated lines joined. The whole sign-off excerpts are in
``runs/signoff/release_1_2_final/`` and the own checks of ECO 1's top in
``runs/checks/eco1/``. The target exits with 0.

Rebuild of release 1.0 and ECO 1
--------------------------------

.. list-table::
   :header-rows: 1

   * - Result
     - sha256
   * - ``guillemot_cti`` routed DEF
     - 0c4a3f456012cf6e77b42a8d228ddd86f0522bc70e0833894805e33edb62739a
   * - ``link_partition`` routed DEF
     - 819c319910a7e7f88eb79938085e594c3a4dd89a8530c00312f01638baec19e2
   * - ECO 1's final DEF
     - 9e512a01f4bffc43b297d4286cb598631be518a25473c24a22d014126309f796

Both routed DEFs equal release 1.0's record, and ECO 1's final DEF equals
the one of the main build (run ``eco1_held_route``) and of run
``release_1_2``. The ECO stage added 200 cells (193 built, 7 hold buffers),
moved or removed none, and routed 323 nets again: 200 new, 104 with a changed
pin and 19 held nets released at the router's violations
(``runs/eco1.rst``).

Sign-off
--------

Each configuration ran whole with ``--release``, one after the other, at
``-j 6``, and each judged ``lock`` against the locked limits beside the
clone.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Power, IR drop
     - Coverage, mutants
   * - ``link_partition``
     - SIGNOFF PASS, 29 passed
     - +78.4 ps, +8.5 ps
     - 16.99 mW, 0.21%
     - 100% and 100%; 26 of 30, 18 of 20
   * - ``guillemot_cti`` (release 1.0's top)
     - SIGNOFF PASS, 30 passed
     - +36.7 ps, +7.1 ps
     - 145.65 mW, 1.77%
     - 99.55% and 98.64%; 26 of 30, 20 of 20
   * - ``guillemot_cti_eco1``
     - SIGNOFF PASS, 31 passed
     - +35.7 ps, +7.1 ps
     - 145.72 mW, 1.77%
     - 99.55% and 98.66%; 27 of 30, 20 of 20

Every check of each configuration passed, with no pending list; the console
excerpts are in ``runs/signoff/release_1_2_final/``. ``lock`` found none of
the 36 locked files missing or changed in any of the three runs.

ECO 1's ``frozen`` check found no change to ports, pins, pin order, outline,
placement or clock tree but the listed exceptions. Its equivalence checks
prove all 6,860 registers of the ECO's netlist against the patched RTL's
synthesis (``equiv``) and against the patched RTL (``rtl``), with every
output, clock, reset and macro input. Every goal passed: event period 168,
readout 112 and latency 21 core cycles, the die's area, 200 cells added (at
most 250), none removed (at most 0) and 323 nets routed again (at most 400).

The mutant draws gave the same verdicts as in run ``release_1_2``: the
partition's six survivors and the tops' are those that ``tests/README.rst``
lists; ECO 1's top keeps ``link_partition.v:107``, ``event_counter.v:31``
and ``partition_registers.v:86``.

Own checks
----------

Every own check passed on the partition and on both tops, with the same
figures as in run ``release_1_2``; the own checks of ECO 1's top wrote
``runs/checks/eco1/`` again with no change to the committed files.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 1's top
   * - Scan shift, flops through 60 chains
     - 22,392, longest 407
   * - Control outputs unknown after reset
     - 0 of 201
   * - Hold buffers: share of cell area (crossing, macro, scan)
     - 4.76% (1.89, 0.30, 2.57), 4,049 buffers
   * - clk_core skew in a partition, across levels; insertion at SS
     - 7.2 ps, 44.5 ps; 415.2 ps
   * - rx_clk skew, insertion
     - 57.6 ps, 265.8 ps
   * - Flat timing: func setup SS, func hold FF, shift setup SS
     - +27.1 ps, +5.5 ps, +90.6 ps
   * - SLVT share of cells
     - 4.90% (2,391 of 48,804)
   * - Floorplan
     - passed

The PHY capture check passed at SS and FF on the routed partition, and the
register file's unit testbench (``+test=edges``) passed.

Hand-off
--------

``make handoff-eco1`` wrote the views of the partition and of ECO 1's top
and read each back: HANDOFF TIMING VIEWS PASS and HANDOFF LAYOUT VIEWS PASS
for both. Each corner's timing model was written in a session of its own,
from constraints without a port driver. Hold from the hand-off views, worst
over both modes (ps):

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
     - +26.9
     - +15.6
     - +5.5

Flat clock insertion of ``clk_core`` from the port is 415.2 ps at SS over
10,950 registers.

The first clean-clone run
-------------------------

Run ``release_1_2`` made the same build from a clean clone of commit 28b9405
(149.4 minutes, the same flags). Its DEFs equal those above, every
own check and the hand-off passed, the partition and release 1.0's top ended
SIGNOFF PASS (29 and 30 checks passed, ``lock`` judged and passed), and ECO
1's top passed every check but ``goals``: every goal passed, nets routed
again 323 of at most 400 among them, and the check failed on the row of that
goal in the pending list, which had nothing left under it
(``runs/signoff/release_1_2/guillemot_cti_eco1_pending_row.txt``). Commit
71ddbd1 removed the row, and with it the list. A second sign-off of ECO 1's
top on that build (run ``release_1_2_eco1``) ended when its machine was
stopped, before a verdict, so it counts for nothing; the run above replaced
it.

Sign-off's record
-----------------

``--record`` is refused together with ``--release``, so ECO 1's whole
sign-off ran once more on the build above without the release bars and with
``--record`` (run ``release_1_2_record``, commit de490f6, 49 minutes): SIGNOFF
PASS with 30 checks passed, and ``runs/signoff.csv`` now holds the figures of
the held route's top (setup 0.035735 ns, hold 0.007051 ns, 145.715 mW) in
place of release 1.1's layout's.

CI
--

``.ci/run`` in a fresh clone of 7c52bba with an empty HOME passed in 923
seconds (run ``ci_release_1_2``). A probe of the same clone with every
environment variable removed but HOME and PATH failed at the partition
bench on missing cell models, because FLOW_HOME was unset (run
``ci_env_probe``); make now stops at once on an unset FLOW_HOME and names
it.

What stays open
---------------

- ECO 1's held route releases the held nets that the router names at the
  violations it cannot clear otherwise: 19 of the 323 nets routed again. The
  scratch session routes without timing; the ECO's ends were timed after
  extraction (``runs/eco1.rst``).
- Flat hold at FF stays +5.5 ps and the top's sign-off hold +7.1 ps, under
  the 10 ps that the repairs aim at.
- The routed write-bank lead stays 59.7 ps, about 10 ps over its window.
- Not run: LVS at the chip with the hand-off netlists, a timing run of the
  chip with the hand-off models.
