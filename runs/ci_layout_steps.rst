Layout steps of CI from an empty build folder
=============================================

CI builds both levels far enough for the early sign-off of each and for the
floorplan check. The steps below were run one after the other, each as its
own make target with four threads a run, in an empty build folder
(``BUILD_DIR`` pointed at a new folder under ``build/guillemot_cti``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
     - Time (s)
   * - ``synth-partition``
     - partition netlist
     - 8
   * - ``place-partition``
     - floorplan, scan swap, global placement, resizing, detailed placement,
       with the flow stops, and the placed DEF
     - 56
   * - ``views-partition``
     - abstract LEF and the three timing models
     - 77
   * - ``synth-top``
     - top netlist
     - 5
   * - ``place-top``
     - top floorplan, scan swap and placement, and the placed DEF
     - 69
   * - ``early-partition``
     - early sign-off of the partition on its placed DEF
     - 79
   * - ``early-top``
     - early sign-off of the top on its placed DEF
     - 226
   * - ``check-floorplan``
     - floorplan check of both placed DEFs
     - 1
   * - Total
     -
     - 521

The layout part of CI takes about 9 minutes, which leaves room within 20
minutes for the testbench and mutants (about 5 minutes). The top is placed in
CI, because its placement takes about a minute and lets the early run judge
its taps. With ``TOP_EARLY_STAGE=synth`` the top is judged on its netlist
with the partition views instead, and ``check-floorplan`` then checks the
partition alone. That run took 111 s and also ended SIGNOFF PARTIAL, with
placement not applicable, so the layout part would take about 5.5 minutes.

Both early runs ended SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed. Each writes to its own folder
(``build/link_partition/early`` and ``build/guillemot_cti/early``).

Notes
-----

- Other runs shared the machine at the time, so the times vary. The same
  ``views-partition`` took 16 to 24 s when the machine was quieter.
- The two early runs are independent of each other, and ``early-partition``
  needs nothing from the top. Under ``make -j`` it can run beside
  ``synth-top`` and ``place-top``.
- The top's sign-off configuration names the partition views under
  ``build/link_partition/views``, so the top's early run read those views
  and not the copies in the new folder. The netlists and placed DEFs of both
  levels came out identical, byte for byte, to those of the main build
  folder, so the views are the same too.
- ``equivalence-partition``, which the CI target also runs, was not timed
  here.
