Partition placement on the synthesized netlist
==============================================

The partition flow was moved from the stand-in netlist to the synthesized
``link_partition`` netlist and the constraints in ``constraints/link_partition``
(``flow.sdc``, which leaves ``scan_en`` and ``test_mode`` free). It ran
through the floorplan, the scan swap, global placement (timing-driven),
resizing and detailed placement at the slow and fast corners. Timing below
is the slow corner alone, with ideal clocks and placement parasitics, read by
``make timing-partition``.

Synthesis was rerun several times during the work as the RTL changed. The
first run (16,192 cells) and the last (16,799 cells, 3,893 registers) gave the
same picture.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - Worst setup slack (rx_data into the capture flops)
     - +109.6 ps
     - +109.9 ps
   * - Worst clk_core slack
     - +254.6 ps
     - +216.7 ps
   * - Worst hold slack, before repair
     - +21.3 ps
     - +25.4 ps
   * - Global placement overflow
     - 0.099
     - 0.099
   * - Instances (with 2,184 taps)
     - 20,762
     - 20,674
   * - Cell and macro area
     - 3,868 um2
     - 3,876 um2
   * - Utilization
     - 45%
     - 46%

The worst ``clk_core`` paths are the register read mux, from the registered
address to ``reg_rdata``. In an earlier run of the same flow the read pointer
paths from ``u_read.realign_request`` came first, at +218.5 ps::

  u_registers.address_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      69.2
  _19045_/Y (NAND2x1_ASAP7_75t_R)        fanout 13, slew 123    267.3
  rebuffer1042/Y (BUFx2_ASAP7_75t_R)     fanout 15, slew 102    463.9
  _19168_/Y (NOR2x1_ASAP7_75t_R)                                623.1
  u_registers.reg_rdata[15]$_SDFF_PP0_/D                          216.7 slack (MET)

Every ``clk_core`` path meets the target of -45 ps with more than 200 ps to
spare, so no RTL change is asked for. The overall worst path is the PHY
budget into the falling-edge capture flops, at +110 ps.

Scan
----

The swap replaced all 3,885 DFFHQN and DFFLQN flops. The eight asynchronous
reset flops stay plain. The flops are chained provisionally, one clock tree a
chain, falling-edge flops first and then by name, from ``scan_in[k]`` to the
buffer in front of ``scan_out[k]``. No chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Chains
     - Longest
   * - clk_core
     - 1,042
     - 2
     - 521
   * - rx_clk
     - 2,843
     - 6
     - 474

At most 500 flops a chain would need three ``clk_core`` chains and six
``rx_clk`` chains, nine in all, against eight scan ports. The swap therefore
gives ``clk_core`` two chains of 521 and warns (FLW-0946), and the
floorplan check fails on the longest chain. Either a ninth scan port or a
limit of about 525 flops is needed.

Open points
-----------

- Hold repair, the clock tree and routing, which are later stages.
- The early sign-off run on the last placed DEF fails in ``sdc`` only. In
  the shift mode no ``[[timing.port]]`` gives a budget for the 11 inputs and
  447 outputs that face the top, while the SDC sets them (0 to 0.32 ns in,
  -0.04 to 0.25 ns out). That is a matter for the limits or the shift
  constraints, not the layout.
- The timing check from the ``rx_clk`` port with propagated insertion, which
  needs a clock tree.
