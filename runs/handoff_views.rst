Hand-off views
==============

Run ``handoff_views``: ``make handoff`` and ``make handoff-check-damaged``
with ``PARTITION_FINAL_DIR`` and ``TOP_FINAL_DIR`` pointing at a scratch
folder under ``build/handoff_work/``. The final stage of each level was not
yet in place, and the main build folder was being rebuilt while the trial
ran, so the scratch folder held the final results of run
``release_signoff`` taken from its clean-checkout build: each level's
``6_final`` database, SPEF and SDC, and its routed DEF, netlist and GDS. The
routed DEFs and the top's SPEF compared equal with those of the main build
folder before the rebuild. No final stage ran.

The whole target took 2 min 42 s to 3 min 31 s at four threads over five
runs, one router session at a time, beside the layout runs of the shared
machine. Run again with nothing changed it took
48 s, which is the content comparison of the inputs and the read-back.

Files
-----

.. list-table::
   :header-rows: 1

   * - View
     - ``link_partition`` (bytes)
     - ``guillemot_cti`` (bytes)
   * - ``LEVEL.gds``
     - 24,740,422
     - 106,238,992
   * - ``LEVEL.v``
     - 2,402,074
     - 5,839,490
   * - ``LEVEL_pg.v``
     - 4,539,956
     - 13,346,614
   * - ``LEVEL.lef``
     - 123,970
     - 288,775
   * - ``LEVEL_slow.lib``
     - 2,126,000
     - 5,229,189
   * - ``LEVEL_typical.lib``
     - 2,135,562
     - 4,982,845
   * - ``LEVEL_fast.lib``
     - 2,256,535
     - 4,880,670
   * - ``LEVEL.spef``
     - 20,594,951
     - 98,215,650
   * - ``LEVEL_func.sdc``
     - 338,384
     - 669,381
   * - ``LEVEL_shift.sdc``
     - 338,387
     - 664,733
   * - ``sdc/`` (sources, ``func.sdc`` and ``shift.sdc``)
     - 12 files (446 and 474)
     - 14 files (983 and 520)
   * - ``LEVEL_hold.rpt``
     - 2,487
     - 3,952
   * - ``guillemot_cti_clock_insertion.rpt``
     -
     - 1,668

The partition's three models came out byte for byte equal to those of
``make views-partition`` in the same build, which writes them the same way.

Read-back
---------

.. code-block:: text

   ok   link_partition.v: 19774 instances, 779 ports
   ok   link_partition.spef: 0 unannotated drivers with a load, 0 partially annotated, 1012 without load
   ok   link_partition_slow.lib: 779 pins as the ports, 1501 timing arc sets
   ok   link_partition_typical.lib: 779 pins as the ports, 1501 timing arc sets
   ok   link_partition_fast.lib: 779 pins as the ports, 1501 timing arc sets
   ok   link_partition_func.sdc: read, 2 clocks
   ok   link_partition_shift.sdc: read, 2 clocks
   HANDOFF TIMING VIEWS PASS (link_partition)
   ok   link_partition_pg.v: 19774 instances, as the netlist, 23651 physical cells, ports as the netlist's with VDD and VSS
   ok   link_partition.lef: 781 pins, 0 ports missing, 0 unknown, size 60.588 x 119.88 um
   ok   link_partition.gds: 112 cells, 0 empty (none), extent 60.588 x 119.88 um as the abstract
   HANDOFF LAYOUT VIEWS PASS (link_partition)
   ok   guillemot_cti.spef: 0 unannotated drivers with a load, 0 partially annotated, 196 without load
   ok   guillemot_cti_slow.lib: 1816 pins as the ports, 3593 timing arc sets
   ok   guillemot_cti_func.sdc: read, 6 clocks
   HANDOFF TIMING VIEWS PASS (guillemot_cti)
   ok   guillemot_cti_pg.v: 52301 instances, as the netlist, 88777 physical cells, ports as the netlist's with VDD and VSS
   ok   guillemot_cti.lef: 1818 pins, 0 ports missing, 0 unknown, size 151.632 x 523.8 um
   ok   guillemot_cti.lef: notch 75.816 x 261.9 um at (75.816, 261.9), blocked below M8 on no layer, 7312.5 um2 of M8 grid over it
   ok   guillemot_cti.gds: 253 cells, 0 empty (none), extent 151.632 x 523.8 um as the abstract
   ok   guillemot_cti.gds: link_partition merged, 60.588 x 119.88 um, 4 placed
   HANDOFF LAYOUT VIEWS PASS (guillemot_cti)

The top's lines for the netlist, the typical and fast models and the shift
SDC are left out above; each reads ``ok`` like its neighbours.

Damaged copies
--------------

``make handoff-check-damaged`` copies the partition's views and cuts five of
them to half their length. The read-back fails and names each of them:

.. code-block:: text

   FAIL link_partition.spef: Error: 1670 .../link_partition.spef line 422582, syntax error
   FAIL link_partition_slow.lib: Error: 1866 .../link_partition_slow.lib line 28404, unterminated string constant
   HANDOFF TIMING VIEWS FAIL (link_partition): link_partition.spef, link_partition_slow.lib
   FAIL link_partition.spef: Error: 1670 .../link_partition.spef line 422582, syntax error
   FAIL link_partition_slow.lib: Error: 1866 .../link_partition_slow.lib line 28404, unterminated string constant
   FAIL link_partition_pg.v: 3519 instances, unlike the netlist, 23651 physical cells, ports as the netlist's with VDD and VSS
   FAIL link_partition.lef: Unexpected end of file (inside MACRO/PIN) (line=3197, cell=link_partition, file=link_partition.lef) in Layout.read
   FAIL link_partition.gds: Unexpected end-of-file (position=12370208, record number=1300620, cell=link_partition), ... in Layout.read
   HANDOFF LAYOUT VIEWS FAIL (link_partition): link_partition_pg.v, link_partition.lef, link_partition.gds
   The read-back failed on each of the 5 damaged views

The untouched views (the netlist, the typical and fast models and both SDC
files) still read ``ok``. Read once in OpenROAD, the router's own abstract of the top, with
every layer blocked over the whole die and the outline added on OVERLAP,
fails the notch test:

.. code-block:: text

   FAIL guillemot_cti.lef: notch 75.816 x 261.9 um at (75.816, 261.9), blocked below M8 on M1, M2, M3, M4, M5, M6, M7, 19856.2 um2 of M8 grid over it

Findings
--------

The first read-back of the partition's SPEF reported 1,012 unannotated
drivers. Each is the carry output of a full adder whose net has no load, and
the router writes no parasitics for such a net. The check now fails only on
an unannotated driver that has a load, and counts the others.

The top's abstract first gave its outline on OVERLAP at the head of the OBS
section. Read with the kit's technology LEF, where OVERLAP is commented out,
OpenROAD warned ``ODB-0176 undefined layer (OVERLAP)`` and kept no
obstruction at all, so the whole die would have been open to the chip's
router. OVERLAP is now written last.

.. list-table::
   :header-rows: 1

   * - Top LEF read by OpenROAD with the kit's technology LEF
     - Obstructions kept
   * - OVERLAP first
     - 0
   * - OVERLAP last
     - 151 (two a layer on M1 to M7 and the six implant layers, 125 M8 straps)

Results
-------

Hold slack, worst of each mode, the same in func and shift:

.. list-table::
   :header-rows: 1

   * - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``link_partition``
     - +26.2
     - +16.5
     - +8.9
   * - ``guillemot_cti``
     - +32.1
     - +18.3
     - +9.8

The hold buffers equal those of run ``release_signoff``: 1,113 in the
partition (2.86%, limit 8%) and 5,428 at the top (6.27%, limit 10%). The
flat ``clk_core`` insertion from the top's port is 319.0 ps at SS, as the
clock tree check of that run found, and 213.2 ps at FF.

Not checked
-----------

- ``make handoff`` with the default folders, and so its prerequisites on
  ``final-partition`` and ``final-top``, was not run. It waits for the final
  stage.
- The LEFs were read by KLayout and once by OpenROAD. No chip-level
  placement or routing has used them.
- The power netlists were compared with the netlists by instance and port,
  not run through LVS.
- The SDC sources under ``sdc/`` were read by the hold sessions. The sign-off
  helper they source was not copied.

Release views
-------------

On the final results of run ``release_1_0`` the read-back passes at both
levels (console excerpt in ``runs/release_1_0.rst``), and
``make handoff-check-damaged`` on those views, in the main build folder,
fails on each of the five cut copies:

.. code-block:: text

   FAIL link_partition.spef: Error: 1670 .../link_partition.spef line 422582, syntax error
   FAIL link_partition_slow.lib: Error: 1866 .../link_partition_slow.lib line 28404, unterminated string constant
   FAIL link_partition_pg.v: 3519 instances, unlike the netlist, 23651 physical cells, ports as the netlist's with VDD and VSS
   FAIL link_partition.lef: Unexpected end of file (inside MACRO/PIN) (line=3197, cell=link_partition, file=link_partition.lef) in Layout.read
   HANDOFF LAYOUT VIEWS FAIL (link_partition): link_partition_pg.v, link_partition.lef, link_partition.gds
   The read-back failed on each of the 5 damaged views
