Release 1.3
===========

Release 1.3 is meant to sign off the 1.2 GHz speed grade beside release 1.2:
one run of ``make signoff SIGNOFF_FLAGS="-j 6"`` in a clean clone with the
specification's locked limits beside it and an empty build folder, at four
threads for every layout and tool run. It builds the released levels with
ECO 1 and the grade's two levels side by side, runs the three sets of own
checks side by side, then the five sign-offs with the release bars one after
the other, and last the hand-off views of the partition, ECO 1's top and the
grade. Three such runs were made; the third, ``release_1_3_final``, ended
with exit 0 and is release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``release_1_3``
     - eb6107c
     - every own check passed and the five sign-offs ended SIGNOFF PASS on
       the console; the machine was then replaced, with the build folder and
       the console log, before the hand-off's result and the exit code were
       read, so the run's end is not known. The excerpts of the first four
       sign-offs were committed before that and stand below.
   * - ``release_1_3_second``
     - 9756ecb (records and documents only since eb6107c)
     - 113 min, exit 2. Every DEF equalled its record, the five sign-offs
       ended SIGNOFF PASS and all four hand-off views passed, but the
       released levels' own checks did not run (see below). The build folder
       and console log were removed before excerpts were cut; the verdict
       lines read from the console are quoted below.
   * - ``release_1_3_final``
     - 093c1b4 (the stamp fix below)
     - 111 min, exit 0: every DEF equal to its record, every own check
       passed on the released levels, ECO 1's top and the grade, all five
       configurations SIGNOFF PASS with the release bars and ``lock``
       judged, all hand-off views written and read back (section below)

The second run's own checks
---------------------------

``make signoff`` runs ``make check-routed`` and ``make eco1-checks`` side by
side, and both stamp the partition's and the top's stages by content. A
stamp was written to one shared temporary file, so one make renamed the
other's half-written stamp over the real one: the partition's floorplan
stamp changed, ``check-routed`` removed the partition's flow folder and
stopped in synthesis (``mv: cannot stat ... 1_synth.tmp.log``), while
``eco1-checks`` laid the partition out again (to the same DEF, 819c3199) and
passed. The released levels' own checks therefore did not run in that run,
and ``make signoff`` ended with exit 2. Commit 093c1b4 writes each stamp
under the shell's process number and renames it only when its content
differs. Run ``release_1_3_final`` is the first clean-clone run with it.

Verdict lines of run ``release_1_3_second``, as read from its console:

.. code-block:: text

   SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS guillemot_cti_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS link_partition_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   HANDOFF TIMING VIEWS PASS (link_partition), HANDOFF LAYOUT VIEWS PASS (link_partition)
   HANDOFF TIMING VIEWS PASS (guillemot_cti), HANDOFF LAYOUT VIEWS PASS (guillemot_cti)
   (the same four lines again for the grade's views)
   make: *** [Makefile:126: signoff] Error 1
   real 112m48.740s
   exit 2

Its DEFs, read with sha256sum after the run: release 1.0's routed partition
819c3199, routed and final top 0c4a3f45, ECO 1's final top 9e512a01, the
grade's final partition 5ee89d75 and final top a2f6a2d9, each equal to the
table below.

Run release_1_3: rebuild
------------------------

The layouts and the own checks took 20 minutes.

.. list-table::
   :header-rows: 1

   * - Result
     - sha256
   * - release 1.0's routed top (its final DEF is the same)
     - 0c4a3f456012cf6e77b42a8d228ddd86f0522bc70e0833894805e33edb62739a
   * - release 1.0's routed partition
     - 819c319910a7e7f88eb79938085e594c3a4dd89a8530c00312f01638baec19e2
   * - ECO 1's final DEF
     - 9e512a01f4bffc43b297d4286cb598631be518a25473c24a22d014126309f796
   * - the grade's final partition
     - 5ee89d75b1f5a7644cad7cb92911fdc954ba63b5cf8720f22672906edad796d4
   * - the grade's final top
     - a2f6a2d94a3c3ee67fca3846e141b51f5f2ccbb49059dbfc860d0c4a61414739

Release 1.0's DEFs and ECO 1's equal their records (``runs/release_1_2.rst``),
and the grade's equal those of the working build (run ``grade_layout_5``).
The grade's top clocked the step writer's input branch 44.9 ps later, and its
ECO stage resized one driver for slew. Every own check passed on the
released levels, on ECO 1's top and on the grade, with the figures already
committed in ``runs/checks/``, ``runs/checks/eco1/`` and
``runs/checks/1g2/``, which the run wrote again unchanged.

.. code-block:: text

   SCAN SHIFT PASS, RESET STATE PASS                  (each level, each set)
   HOLD BUFFERS PASS: 2.86%, 4.77% / 2.86%, 4.76% / 2.65%, 5.90% of cell area
   CLOCK TREE PASS, FLAT TIMING PASS (func and shift, slow and fast)
   CELL MIX PASS, PHY CAPTURE PASS (SS), (FF)         (released and grade)
   pass test=edges                                    (the register file's unit testbench)

Run release_1_3: sign-off
-------------------------

Each configuration ran whole with ``--release``, one after the other, at
``-j 6``, and judged ``lock`` against the locked limits beside the clone.
The console excerpts are in ``runs/signoff/release_1_3/``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Power, IR drop
     - Mutants (all, control)
   * - ``link_partition``
     - SIGNOFF PASS, 29 passed
     - +78.4 ps, +8.5 ps
     - 16.99 mW, 0.21%
     - 86.7%, 90%
   * - ``guillemot_cti`` (release 1.0's top)
     - SIGNOFF PASS, 30 passed
     - +36.7 ps, +7.1 ps
     - 145.65 mW, 1.77%
     - 86.7%, 100%
   * - ``guillemot_cti_eco1`` (ECO 1's top)
     - SIGNOFF PASS, 31 passed
     - +35.7 ps, +7.1 ps
     - 145.72 mW, 1.77%
     - 90.0%, 100%
   * - ``link_partition_1g2``
     - SIGNOFF PASS, 29 passed
     - +156.8 ps, +7.8 ps
     - 17.51 mW, 0.21%
     - 86.7%, 90%
   * - ``guillemot_cti_1g2``
     - SIGNOFF PASS, 30 passed, seen on the console; no excerpt kept
     -
     -
     -

The three released configurations and ``link_partition_1g2`` passed every
check, with no pending list. The released configurations' figures equal
those of release 1.2's run. The grade's top ended SIGNOFF PASS with 30 checks passed on the console;
its figures were not kept, since the machine was replaced before they were
cut out of the log. The figures of its sign-off runs on the working build
are in ``runs/grade_1g2.rst``.

Run release_1_3_final
---------------------

A clean clone of 093c1b4 with the locked limits beside it and an empty build
folder ran ``make signoff SIGNOFF_FLAGS="-j 6"`` once, in 111 min, and ended
with exit 0. Its DEFs: release 1.0's routed partition 819c3199, routed and
final top 0c4a3f45, ECO 1's final top 9e512a01, the grade's final partition
5ee89d75 and final top a2f6a2d9, each equal to its record. The own checks of
all three sets passed with no stage laid out again, and wrote the committed
records in ``runs/checks/`` unchanged. The console excerpts are in
``runs/signoff/release_1_3_final/``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold
     - Power
   * - ``link_partition``
     - SIGNOFF PASS, 29 passed
     - +78.4 ps, +8.5 ps
     - 16.99 mW
   * - ``guillemot_cti`` (release 1.0's top)
     - SIGNOFF PASS, 30 passed
     - +36.7 ps, +7.1 ps
     - 145.65 mW
   * - ``guillemot_cti_eco1`` (ECO 1's top)
     - SIGNOFF PASS, 31 passed
     - +35.7 ps, +7.1 ps
     - 145.72 mW
   * - ``link_partition_1g2``
     - SIGNOFF PASS, 29 passed
     - +156.8 ps, +7.8 ps
     - 17.51 mW
   * - ``guillemot_cti_1g2``
     - SIGNOFF PASS, 30 passed
     - +55.0 ps, +9.3 ps
     - 149.35 mW

No pending list was used. ``make handoff-eco1`` and ``make
grade-1g2-handoff`` printed HANDOFF TIMING VIEWS PASS and HANDOFF LAYOUT
VIEWS PASS for both levels of each. Release 1.3 is signed off.
