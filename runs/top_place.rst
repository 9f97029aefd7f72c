Top floorplan and placement
===========================

The top was floorplanned and placed for the first time, on the synthesized
``guillemot_cti`` netlist (22,042 cells, 6,752 registers) with the four
partitions as the abstract and timing models of the placed partition. The
constraints are ``constraints/guillemot_cti/flow.sdc``. Before that netlist
existed the same flow was brought up on a stand-in synthesis of the top RTL
with simple constraints, which is not recorded further.

Floorplan
---------

The die is 165.024 x 575.64 um with the tile in its north-east quarter
(derivation in ``doc/floorplan/floorplan.rst``). The floorplan check passes
every item on the placed DEF:

.. code-block:: text

   partition_channels_um          10.04 to 11.88           10 to 12               ok
   bank_channels_um               10.65 to 11.08           10 to 12               ok
   west_port_buffers_misplaced    0 of 1060                0                      ok
   tile_open_layers               none                     none                   ok
   longest_scan_chain             476                      at most 500            ok

The swap replaced 6,746 flops, which run on 14 ``clk_core`` chains of up to
476 flops and one ``hclk`` chain of 88, on ``scan_in[46:32]``. The grid
reached every partition (435 to 474 vias a net) and every bank (44 or 88 vias
a net) and is one piece.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global placement overflow
     - 0.0995
   * - Instances (with 13,525 taps)
     - 53,377
   * - Cell and macro area
     - 46,205 um2 (49%)
   * - Worst setup slack, slow corner, ideal clocks
     - -977.7 ps
   * - Worst clk_core register path
     - -175.6 ps (-525.3 ps in the second run)
   * - Worst hold slack, before repair
     - +22.0 ps

The worst slack is not a design path. ``flow.sdc`` gives ``scan_en`` and
``test_mode`` an input delay on every clock, hclk included, and the partition
model checks them against ``rx_clk``. Between hclk (4 ns) and rx_clk (2.495 ns)
the closest edges are 5 ps apart::

  Startpoint: test_mode (input port clocked by hclk)
  Endpoint: u_partition_3 (rising edge-triggered flip-flop clocked by rx_clk_3)
                      -521.2 1743408.9   library setup time
                             -977.7   slack (VIOLATED)

The constraints need a decision on which clocks the test pins are timed
against. The register paths that fail are these:

- ``u_align_controller.markers[9]`` to ``markers_equal``, -175.6 ps. Half the
  path is repeaters (about 480 ps), because the marker registers of the 16
  links are compared in one place. A second run on the same top netlist,
  with views from a later partition run, placed the compare elsewhere and
  missed by -525.3 ps with 26 repeaters on the path. A compare per
  partition, registered, would shorten it and make it independent of
  placement.
- ``scan_in[31]`` into partition 3 (-169 ps) and partition 3 to
  ``scan_out[31]`` (-160 ps). The scan ports are on the south edge and
  partition 3 is at the north end, more than 450 um away, against a 300 ps port
  budget.

The early sign-off run on the first placed DEF passed every item it judges
(lock, placement taps, exceptions, constrained endpoints and SDC), with the
verdict SIGNOFF PARTIAL.

Not checked
-----------

- IR drop against the 2.3% budget, the clock tree, hold repair and routing.
- The ``rx_clk_N`` port buffers, which come with the clock tree and are left
  out of the west-edge check.
