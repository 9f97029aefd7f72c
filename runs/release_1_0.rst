Release 1.0
===========

Release 1.0 is commit 8fa1a1b. The repository holds no tag for it, so the
commit names the release. It was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran once, with
four threads for every layout and tool run. It synthesized both levels, laid
them out to GDS, ran the top's ECO stage, every own check on the final
levels, the whole sign-off of the partition and then of the top, and built
the hand-off views. It took 81.5 min and ended with exit 0.

.. code-block:: text

   ECO: 0 drivers of nets over the margins
   ECO: nothing to fix, the routed database is left as it was
   SIGNOFF PASS link_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guillemot_cti: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   HANDOFF TIMING VIEWS PASS (link_partition)
   HANDOFF LAYOUT VIEWS PASS (link_partition)
   HANDOFF TIMING VIEWS PASS (guillemot_cti)
   HANDOFF LAYOUT VIEWS PASS (guillemot_cti)
   MAKE SIGNOFF EXIT 0 after 4890 s

The console excerpts of both sign-offs are in ``runs/signoff/``, and the
figures that sign-off recorded are in ``runs/signoff.csv``. The own checks'
figures are in ``runs/checks/``; the files written by this run equal those of
run ``top_closure`` in the main build folder. The routed top's DEF has the
same sha256 as in that run (0c4a3f45), and so has the partition's as in run
``release_signoff``.

The release is rebuilt from its scripts, which later commits leave as they
are. ``make final-top final-partition`` in a clean clone of ee25008 with an
empty build folder (run ``release_1_0_rebuild``) gave these routed DEFs:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF, sha256
   * - ``guillemot_cti``
     - 0c4a3f456012cf6e77b42a8d228ddd86f0522bc70e0833894805e33edb62739a
   * - ``link_partition``
     - 819c319910a7e7f88eb79938085e594c3a4dd89a8530c00312f01638baec19e2

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``link_partition``
     - ``guillemot_cti``
   * - Setup, SS
     - +78.4 ps
     - +36.7 ps
   * - Hold, FF
     - +8.5 ps
     - +7.1 ps
   * - Clock skew at port registers
     - 50.0 ps
     - 32.4 ps
   * - Power, SS
     - 16.99 mW
     - 145.65 mW, macros 130.68 mW
   * - Static IR drop
     - 0.21%
     - 1.77% (11.1 mV)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.5%, 98.6%
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 86.7%, 100%
   * - Die area (goal)
     - 7,263.3 um2 (7,264)
     - 79,424.8 um2 (79,425)
   * - Cells placed
     - 19,770
     - 48,604 (89,518 over all levels)

The partition's mutant figure counts its own testbench as an extra bench.
That bench does not count at a release gate of sign-off, where the design's
own bench gives 86.7% and 90% (run ``partition_mutants``). This run was not
made with ``--release``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``link_partition``
     - ``guillemot_cti``
   * - Scan shift
     - 3,885 flops, 10 chains
     - 22,358 flops, 60 chains, longest 407
   * - Control outputs unknown after reset
     - 0 of 47
     - 0 of 201
   * - Hold buffers (limit 8% and 10%)
     - 1,113, 2.86% (crossing 1.64, macro 0.44, scan 0.76)
     - 4,042, 4.77% (crossing 1.89, macro 0.30, scan 2.57)
   * - clk_core skew (80 ps in a partition, 100 ps across levels)
     - 7.2 ps
     - 44.6 ps across levels
   * - clk_core insertion, flat (595 ps)
     -
     - 414.4 ps at SS, 240.8 ps at FF
   * - rx_clk skew and insertion (80 ps, 350 ps)
     - 57.6 ps, 263.3 ps
     - 57.6 ps, 265.8 ps from the top's ports
   * - Flat timing, setup SS func and shift
     -
     - +27.9 ps and +90.7 ps
   * - Flat timing, hold FF
     -
     - +5.5 ps
   * - SLVT share (32%)
     - 0.01%
     - 4.92%
   * - PHY capture from the port, routed
     - passes at SS and FF
     -

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - File
     - ``link_partition`` (bytes)
     - ``guillemot_cti`` (bytes)
   * - LEVEL.gds
     - 24,740,422
     - 103,017,680
   * - LEVEL.v
     - 2,402,074
     - 5,536,046
   * - LEVEL_pg.v
     - 4,539,956
     - 13,087,480
   * - LEVEL.lef
     - 123,970
     - 288,734
   * - LEVEL_slow.lib, _typical.lib, _fast.lib
     - 2,126,000, 2,135,562, 2,256,535
     - 4,984,499, 5,027,404, 4,870,881
   * - LEVEL.spef
     - 20,594,951
     - 96,601,510
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - 338,384, 338,387
     - 674,715, 670,067
   * - sdc/func.sdc, sdc/shift.sdc and their parts
     - 446, 474
     - 983, 520
   * - LEVEL_hold.rpt
     - 2,487
     - 3,900
   * - guillemot_cti_clock_insertion.rpt
     -
     - 1,668

The read-back found every view sound. The top's LEF carries the notch of
75.816 x 261.9 um at (75.816, 261.9), blocked on no layer below M8, and the
top's GDS holds the partition merged four times.

Notes
-----

- The ECO stage ran once; its summary lines stand twice in the console
  because the stage prints them again from its log.
- With ``--record`` the record check writes the figures and compares none.
- Hold at FF is below the 10 ps that the repairs aim at: +7.1 ps at the top
  by sign-off and +5.5 ps flat. Both are over the 8 ps hold uncertainty that
  the constraints already take.
- Not run: the release gate of sign-off (``--release``), LVS at the chip with
  the netlist with supply pins, and any chip-level use of the abstracts.
