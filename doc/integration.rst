Integration notes
=================

These notes are for the chip team that places ``guillemot_cti`` beside the
cluster finder and the control processor tile. They collect what the
surroundings must provide and what they can rely on. The interface note gives
the ports and registers in full.

Placement and outline
---------------------

The block is an L around the control processor tile, which sits in its
north-east quarter. The PHY quads face the west edge, partition 0 at the south.
The ring read port leaves on the east edge, the AHB-Lite port on the notch
edges, ``crossing_zero`` and the scan ports on the south edge, and
``clk_core`` with the resets at the notch's inner corner. The block routes on
M1 to M7; M8 and M9 carry its power mesh. The outline joins the locked limits
at RTL freeze, from the routed databases.

Clocks
------

- ``clk_core`` (0.891 ns) must reach the block's port with the cluster finder's
  own clock balanced to it: the block's insertion from its port is at most
  595 ps, measured flat.
- ``rx_clk_N`` comes from PHY quad N with its data. The block captures
  ``rx_data_N`` on the falling edge of ``rx_clk_N``, so the PHY's window (valid
  1.0 ns after the rising edge at the port, held 0.15 ns after the next) is met
  whatever the rx tree's insertion (at most 350 ps).
- ``hclk`` (4.0 ns) is the fabric clock of the AHB master.
- In scan shift every clock port carries the 200 MHz test clock.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain, so a reset ends for the logic at the second
rising edge of its clock after the port rises. An AHB master held in the same
fabric reset and released through the same kind of synchronizer starts its
first transfer no earlier than that. The clocks must run for at least two
cycles after a reset port rises.

Ring read port
--------------

The cluster finder drives ``ring_ready`` at most 0.491 ns after the ``clk_core``
edge (at least 0.03 ns), and samples the ``ring_*`` outputs with 0.4 ns of setup
and 30 ps of hold. ``ring_ready`` may be held low for any time; the block then
skips whole events and ``ring_crossing`` shows the gap. SKIP_COUNT counts
them.

Software
--------

- After reset the block aligns by itself (CONTROL.ENABLE resets to 1). Write
  ORBIT_LENGTH before the first orbit marker if the orbit is not 3,564
  crossings.
- IRQ_STATUS bits are cleared by writing ones. ``irq`` is a level.
- Link registers are copies refreshed about every 16 core cycles; STALE marks a
  copy that could not be refreshed, for example while the quad is in reset.

Test
----

``scan_in`` and ``scan_out`` carry 60 chains: ten for each partition and
twenty of the top's own. Each chain lies in one clock tree and holds at most
500 flops. ``test_mode`` bypasses the reset synchronizers and ``scan_en``
enables every clock gate.

Power
-----

The partitions take 0.7% and the top 2.3% of the 3% static drop per rail. The
top's mesh must be fed from a bump array over the block. The top's supply
pins are its M9 straps, 2 um wide, in bundles of two straps a rail 1 um
apart; the bundles alternate VDD and VSS 17.28 um apart, with VDD at both
edges. The array assumed for sign-off is staggered: each bundle carries a
column of bumps of its rail 34.56 um apart, and the VSS rows lie half a pitch
above the VDD rows, so that neighbouring bumps stand 24.4 um apart on the
diagonal, each with a 16 um pad over its bundle. The sign-off configuration
holds them as feed points, generated from the routed top by
``scripts/bump_sources.py`` (``make bumps``), which fails where the bundles
do not alternate at that pitch. Macro power is 2.0 mW per bank and 1.0 mW per
deskew buffer, plus the Liberty's clock-pin power, which the macro clock gates
keep low.

Hand-off
--------

``make signoff`` rebuilds both levels from a clean checkout and runs the whole
sign-off. The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and
SDC) come from that build; their targets are added with the routed flow.
