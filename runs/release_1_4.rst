Release 1.4
===========

Release 1.4 is one run of ``make signoff SIGNOFF_FLAGS="-j 8"`` in a clean
clone of commit ef08e34, with the specification's locked limits beside it,
an empty build folder and an empty HOME (run ``release_1_4``). It took 149
minutes and ended with exit 0.

- Every DEF equalled its record: release 1.0's partition 819c3199 and top
  0c4a3f45, ECO 1's top 9e512a01, the grade's partition 5ee89d75 and top
  a2f6a2d9, the spare base's partition c5c85e46 and top 8886a19b (with the
  alignment time-out, ``runs/realign_timeout.rst``), and ECO 2's top
  2aee0173.
- Every own check passed on every level, the spare base's unmended bench
  and ECO 2's benches on the base failed as they must, and the bump array
  matched every top.
- All eight configurations ended SIGNOFF PASS with the release bars and
  ``lock`` judged, one after the other. The partitions' ``structure`` check
  judged the unread-input row with ``reg_wdata`` bits 31 to 1 alone.
- The hand-off views of ECO 1, the grade, the spare base and ECO 2 were
  written and read back.

.. code-block:: text

   SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS guillemot_cti_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS link_partition_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS link_partition_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guillemot_cti_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS guillemot_cti_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   real 148m48.123s
   make signoff exit 0

The verdict lines and the hand-off lines are in
``runs/signoff/release_1_4/console.txt``. What the release leaves open is
listed in the README: top hold at FF of +9.2 ps under the 10 ps aim, the
time-out's margins of about 11 and 20 ns, the hold buffers that the new
top's tree added, and the test-mode short core pulse.
