PHY capture from the rx_clk port
================================

Run ``phy_capture_check`` (``make check-phy-capture``) on the synthesized
partition netlist of commit 8682fc9, without parasitics, at SS and FF.

The PHY launches ``rx_data`` with ``rx_clk`` at its own pins, so its budget
(valid 1.0 ns after the edge, held 0.15 ns after the next) counts from the
clock at the partition port. Sign-off counts port budgets from the mean clock
at the registers, which credits the partition's insertion to the PHY. The check applies
the insertion to the capture clock alone and times every ``rx_data`` input at
0 and 350 ps, the limits of the rx_clk tree.

.. list-table::
   :header-rows: 1

   * - Capture register
     - Corner
     - Setup slack at 0 / 350 ps (ps)
     - Hold slack at 0 / 350 ps (ps)
     - Result
   * - falling edge (design)
     - SS
     - 157.9 / 507.9
     - 1375.9 / 1025.9
     - pass
   * - falling edge (design)
     - FF
     - 164.5 / 514.5
     - 1384.6 / 1034.6
     - pass
   * - rising edge (netlist edited for this run)
     - SS
     - 1402.9 / 1752.9
     - 135.5 / -214.5
     - fail, exit 1

The rising-edge copy reproduces the failing case of the review: at 350 ps of
insertion the register captures about 200 ps after the data may change. The
falling-edge capture register keeps more than 1 ns of hold and 158 ps of setup
over the whole insertion range. Wire and port-buffer delays are not in these
figures; the check is rerun on the routed netlist with its parasitics once
the partition has a clock tree.
