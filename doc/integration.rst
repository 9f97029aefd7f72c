Integration notes
=================

``guillemot_cti`` is placed on the chip as one hard block, an L around the
control processor tile, with the cluster finder on its ring read port and the
four PHY quads on its west edge. Inside it the four copies of
``link_partition`` stand along the west edge, and the sixteen ring banks fill
the south-east quarter. These notes give what the chip needs to place, supply
and time the block. The interface note gives every port and register, and the
specification derives the sizes and margins quoted here.

Each figure names the run that gave it. ``runs/runs.csv`` gives each run's
commit. Release 1.2 hands off the partition and ECO 1's top, release 1.0's
top with the link fault record added (specification, section "ECO 1"). ECO 1
changes no port, pin, outline or placed cell of the top, so the outline, pin
and grid figures of release 1.0 (run ``release_1_0``, commit 8fa1a1b) hold
for it unchanged. Figures that ECO 1 could move were measured again in run
``release_1_2``, which rebuilt release 1.0 from a clean checkout, ran ECO 1 on
its top, ran every sign-off and built the hand-off views from the final
databases. An estimate is marked as one.

Hand-off files
--------------

``make handoff-eco1`` writes every view of both levels into
``build/handoff/link_partition/`` and ``build/handoff/guillemot_cti/``, from
the final results of the partition and of ECO 1's top
(``build/link_partition/final/`` and ``build/eco1/final/``). ``make handoff``
does the same for release 1.0's top (``TOP_FINAL_DIR``, by default
``build/guillemot_cti/final/``). It then reads every
view back and fails if one is missing, empty or unreadable. The views are
generated and not committed, and each folder's ``files.txt`` lists them with
their sizes. In the list below ``LEVEL`` stands for either level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the chip
   * - ``LEVEL.gds``
     - final layout; the top's holds the partition and every standard cell
     - merge into the chip's GDS (top only); the partition's serves a
       hierarchical check
   * - ``LEVEL.v``
     - final netlist with scan chains, clock trees and hold buffers
     - timing, simulation and equivalence at the chip
   * - ``LEVEL_pg.v``
     - the same netlist with VDD and VSS pins and the fill, tap and decap
       cells
     - LVS at the chip
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions by layer
     - placement and routing of the chip
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF
     - timing of the chip with the block as one cell
   * - ``LEVEL.spef``
     - extracted parasitics of the final layout
     - timing of the chip with the netlist, flat or by level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off constraints of each mode, flattened by the timer against
       the final netlist
     - timing of the block in the chip's own session, with no other file
   * - ``sdc/``
     - the level's constraint sources as sign-off read them; ``func.sdc``
       and ``shift.sdc`` are the modes
     - review of the budgets and their reasons
   * - ``LEVEL_hold.rpt``
     - hold slack by mode and corner, and the hold-buffer count and area by
       path class
     - hold review
   * - ``guillemot_cti_clock_insertion.rpt``
     - insertion from each clock port at SS and FF, flat across both levels
     - clock balancing of the chip
   * - ``check.log``
     - the read-back of every view
     - evidence that the views read

The SDC sources under ``sdc/`` source the sign-off's helper
``/opt/signoff/sdc.tcl``, which refers each port budget to the register
whose clock arrives nearest the mean (``at_mean_arrival``). The flattened
files name that register instead, so they need neither the helper nor the
folder.

The ring banks and deskew buffers (``fakeregfile_128x64`` and
``fakeregfile_64x64``) have no layout in the kit. Their cells are empty in
both GDS files, and sign-off's LVS takes them as their LEF pins.

Outline and notch
-----------------

The die is a rectangle with the control processor tile's quarter cut out of
its north-east corner. The top's DEF holds that quarter as its one placement
blockage, with routing blockages on M1 to M7 over it. The figures below are
those of the final DEF of run ``release_1_0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (LEF ``SIZE``)
     - 151.632 x 523.8 um, 79,424.8 um2
   * - Tile's quarter (the notch)
     - (75.816, 261.9) to (151.632, 523.8) um, 75.816 x 261.9 um
   * - Block area, die less notch
     - 59,568.6 um2
   * - Partition
     - 60.588 x 119.88 um, four copies 5.184 um from the west edge
   * - Signal routing
     - M1 to M7, nothing on M8 and M9
   * - Supply grid and pins
     - M8 straps and M9 supply pins over the whole die, the notch included

The top's LEF describes the L in the usual way. Its OBS section gives the
outline on the OVERLAP layer and blocks M1 to M7 and the threshold implant
layers over the die less the notch, as two rectangles a layer. On M8 it
lists the 125 real supply straps, which cross the notch, and on M9 only the
supply pins stand. The notch is therefore free for the tile on every layer it
uses, and only the block's M8 and M9 grid passes over it. The kit's technology LEF
has the OVERLAP layer commented out, so a reader with that LEF warns about
OVERLAP and drops it. OVERLAP is written last in the OBS section, so every
other obstruction is still read. The chip's technology LEF must define
OVERLAP for the outline itself to be read.

The partition's LEF is a plain rectangle with M1 to M5 blocked and its
supply pins on M5 (0.12 um straps every 2.16 um).

Pins
----

Every signal pin of the top is 0.024 um wide on M4 (west, east and notch-west
edges) or M5 (south and notch-south edges). The PHY pins of quad N lie beside
partition N, and the notch pins face the tile. The spans are read from the
top's LEF of run ``release_1_0``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Span (um)
   * - PHY quad 0
     - ``rx_data_0[263:0]``, ``rx_clk_0``, ``rx_rst_n_0``
     - west, M4
     - y 24.96 to 113.95
   * - PHY quad 1
     - ``rx_data_1[263:0]``, ``rx_clk_1``, ``rx_rst_n_1``
     - west, M4
     - y 156.77 to 245.76
   * - PHY quad 2
     - ``rx_data_2[263:0]``, ``rx_clk_2``, ``rx_rst_n_2``
     - west, M4
     - y 288.48 to 377.47
   * - PHY quad 3
     - ``rx_data_3[263:0]``, ``rx_clk_3``, ``rx_rst_n_3``
     - west, M4
     - y 420.29 to 509.28
   * - Ring read port
     - ``ring_data[511:0]``, ``ring_step[5:0]``, ``ring_ready``,
       ``ring_valid``, ``ring_last``, ``ring_half``, ``ring_crossing[11:0]``
     - east, M4
     - y 49.82 to 191.90
   * - Core clock and resets
     - ``clk_core``, ``core_rst_n``, ``hresetn``
     - notch south edge (y 261.9), M5
     - x 76.99 to 77.38
   * - AHB-Lite slave
     - ``haddr[15:0]``, ``hclk``, ``hrdata[27:0]``
     - notch south edge, M5
     - x 77.57 to 86.02
   * - AHB-Lite slave
     - ``hrdata[31:28]``, ``hready``, ``hreadyout``, ``hresp``, ``hsel``,
       ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``,
       ``irq``
     - notch west edge (x 75.816), M4
     - y 263.09 to 271.92
   * - Crossing strobe
     - ``crossing_zero``
     - south, M5
     - x 80.64
   * - Test
     - ``scan_in[59:0]``, ``scan_out[59:0]``, ``scan_en``, ``test_mode``
     - south, M5
     - x 61.63 to 150.34

Clocks and insertion
--------------------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Period
     - Source
   * - ``clk_core``
     - 0.891 ns
     - the chip's clock, balanced with the cluster finder
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 2.495 ns
     - PHY quad N, with its data, phase unknown
   * - ``hclk``
     - 4.0 ns
     - AHB fabric
   * - every clock port in shift mode
     - 5.0 ns
     - tester

The insertion below is measured from each clock port to the active edge of
every register clock pin, flat across the top and the four partitions with
the final parasitics of both levels and the constraints' on-chip derates
(``scripts/handoff_clock_insertion.tcl``, on the partition and ECO 1's top,
run ``release_1_2``). The least
figure is the early arrival and the others the late one. Bank clock pins
are left out, because they are clocked ahead of their registers on purpose
(49.1 and 47.2 ps on the placed design, 59.7 and 52.4 ps routed at SS, run
``top_closure``).

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - ``clk_core``, all levels
     - 10,950
     - 315.6, 387.6, 415.2
     - 172.2, 214.6, 241.2
   * - ``clk_core``, top's own registers
     - 6,766
     - 317.9, 384.7, 404.6
     - 172.2, 210.0, 224.3
   * - ``clk_core``, partition registers
     - 4,184
     - 315.6, 392.1, 415.2
     - 176.8, 222.2, 241.2
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 2,847 each
     - 175.4 to 176.0, 221.2 to 221.8, 265.1 to 265.8
     - 92.9 to 93.2, 117.6 to 118.0, 133.3 to 133.7
   * - ``hclk``
     - 92
     - 77.9, 94.1, 95.2
     - 43.3, 53.2, 54.7

The block's ``clk_core`` insertion must stay at most 595 ps, so that the chip
can balance the cluster finder's clock to it, and it is 415.2 ps at SS. The
ring port budgets count from the mean clock arrival at the top's own
registers, and the constraints refer them to the register
``u_step_writer.bank_waddr[1]``. The cluster finder's ring registers should
therefore be clocked about 384.7 ps (SS) and 210.0 ps (FF) after the
``clk_core`` edge at the block's port. The timing models carry this insertion in
their arcs, so the chip's tree should treat the block's ``clk_core`` pin as a sink
with that insertion rather than as a plain leaf.

The rx trees need no balancing. Each partition captures ``rx_data`` on the
falling edge of its ``rx_clk``, so the PHY's window is met whatever the rx
insertion up to its limit of 350 ps. ``hclk`` reaches only the AHB slave.

Port budgets
------------

The budgets are input and output delays of the top's SDC, in ps, against
the clock named. A ``clk_core`` or ``hclk`` budget counts from the mean clock
arrival at the block's registers. The ``rx_data_N`` budget counts from the mean
``rx_clk_N`` arrival at the capture registers in the hand-off SDC of release
1.2 (release 1.0's partition and top with ECO 1), and from the clock at the
block's port in those of the grade, the spare base and ECO 2. The PHY capture
check times the window from the pin in every release. Shift mode keeps every
functional budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
     - Reason
   * - ``rx_data_N``
     - ``rx_clk_N``
     - 1000, 150
     -
     - the PHY's data is valid 1.0 ns after the rising edge at its pins and
       held 0.15 ns after the next
   * - ``ring_*`` outputs
     - ``clk_core``
     -
     - 400, -30
     - the cluster finder keeps 0.4 ns of the cycle for its own side and
       holds its inputs for 30 ps
   * - ``ring_ready``
     - ``clk_core``
     - 491, 30
     -
     - the cluster finder drives it at most 0.491 ns (891 less 400 ps) and at
       least 0.03 ns after the edge
   * - AHB inputs
     - ``hclk``
     - 2200, 0
     -
     - the fabric's share of the 4.0 ns cycle, as the specification gives it
       for the AHB-Lite port
   * - AHB outputs and ``irq``
     - ``hclk``
     -
     - 2000, 0
     - as for the inputs
   * - ``crossing_zero``
     - ``clk_core``
     - 360, 50
     -
     - the chip drives the strobe on ``clk_core``, with the delays that the
       specification gives for it
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 300, 0
     - 300, -40
     - the tester's share of the 5.0 ns test clock

Reset ports are bounded to one core period (891 ps) from the port with hold
not checked, because each is released through a synchronizer. ``scan_en``
and ``test_mode`` are static and held by case analysis in each mode.

The partition's own budgets (320 ps into its ``clk_core`` inputs and 250 ps
out of its outputs, of the 891 ps cycle, derived in its ``top_ports.sdc``)
lie inside the block and matter only to a hierarchical check.

Resets
------

Each of the six resets (``core_rst_n``, ``hresetn``, ``rx_rst_n_0`` to
``rx_rst_n_3``) is active low, asserted asynchronously and released through a
two-stage synchronizer of its own domain. The logic behind each synchronizer
is reset synchronously, so its clock must run while the reset is held. A
reset ends for the logic at the second rising edge of its clock after the
port rises, so each clock must also run for at least two cycles after its
reset rises. ``rx_clk_N`` may stop only while ``rx_rst_n_N`` is low, and
``rx_rst_n_N`` rises only after the clock has run again for at least two
cycles.

No order is required between the resets. The block behaves as follows
whatever the order:

- While ``core_rst_n`` is low, BRIDGE_STATUS.CORE_IN_RESET is set within
  three ``hclk`` cycles and every core register access ends with ERROR. The
  bit falls four ``hclk`` cycles after release.
- After ``core_rst_n`` rises, the block aligns by itself at the next orbit
  marker once every link has locked (CONTROL.ENABLE resets to 1). ORBIT_LENGTH
  must be written before the first marker if the orbit is not 3,564
  crossings. In releases 1.0 to 1.3 an orbit of 12 crossings with more than
  about 100 ns of skew between links can keep the block realigning once an
  orbit for ever, so those releases need ORBIT_LENGTH 18 or more at such
  skew. The spare base and ECO 2 realign after a time-out instead and serve
  every ORBIT_LENGTH.
- An rx reset of an aligned quad drops the event in progress and realigns all
  16 links.
- An AHB master held in the same fabric reset as ``hresetn`` and released
  through the same kind of synchronizer starts its first transfer no earlier
  than the block's slave is ready.

In test mode the synchronizers are bypassed and the reset ports reach the
flops directly, so the tester must hold them steady while it shifts. The
path from ``core_rst_n`` through the bypass into partition 0 meets its
891 ps bound by 90.7 ps at SS in shift mode (run ``release_1_0``,
``make check-flat-timing``), because the layout bounds that port 150 ps
tighter.

Test mode and scan
------------------

``test_mode`` high bypasses the reset synchronizers and makes every clock
gate follow ``scan_en``. ``scan_en`` high shifts the chains, one bit per test
clock, from ``scan_in`` to ``scan_out``. Both pins are static and are set
before the test clock starts. In shift mode the tester drives one 5.0 ns
(200 MHz) clock into all six clock ports. Each port keeps its own tree, so
the chains of different ports are skewed by their trees and never meet.

Each chain lies in one clock tree and holds at most 500 flops. Within a
chain the falling-edge flops (SDFL, the link capture registers) come first,
so the change of edge acts as the chain's own lockup. No lockup latch is
inserted and no chain crosses a level: every ``scan_in`` and ``scan_out``
bit is one chain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Chains
     - Flops
     - Longest
   * - 10p to 10p+2
     - partition p
     - ``clk_core``
     - 3
     - 1,042
     - 348
   * - 10p+3 to 10p+9
     - partition p
     - ``rx_clk_p``
     - 7
     - 2,843
     - 407
   * - 40 to 58
     - top
     - ``clk_core``
     - 19
     - 6,764
     - 388
   * - 59
     - top
     - ``hclk``
     - 1
     - 88
     - 88

The chain lengths are those of the layout's stitching (Floorplan, section
"Scan chains"), with ECO 1's 34 flops in the chain of bit 57 (354 flops in
release 1.0, 388 now). The scan shift check of run ``release_1_2`` shifted
all 22,392 flops of the 60 chains through the final netlists of the
partition and of ECO 1's top, the longest chain holding 407. The reset synchronizer flops (six at the top, eight in each
partition) are not scanned.

Supply and bump array
---------------------

The top's supply pins are its M9 straps, 2 um wide and running from y 1.071
to 522.729 um over the whole die, the notch included (final DEF of run
``release_1_0``). VDD straps are centred at x 5.28, 39.84, 74.40, 108.96
and 143.52 um and VSS straps at 22.56, 57.12, 91.68 and 126.24 um, so the
rails alternate 17.28 um apart with VDD at both edges. M8 straps 2 um wide cross them every 4.32 um. The partitions are fed
through the top's grid and need nothing from the chip.

The grid must be fed from a bump array over the block, as sign-off assumed.
The array is staggered. Each strap carries a column of bumps of its rail,
34.56 um apart, the VSS rows lie half a pitch above the VDD rows, and
neighbouring bumps stand 24.4 um apart on the diagonal, each with a 16 um
pad over its strap. That gives 75 VDD and 56 VSS bumps. 14 of each are
centred over the tile's quarter, on the straps that cross it, and the pads
of the VDD column at x 74.40 um reach 6.6 um into it. The chip must provide
these bumps or feed those straps otherwise. ``scripts/bump_sources.py``
writes the array's feed points from the final DEF into
``signoff/guillemot_cti.bumps.toml`` (three points on each strap under each
pad, 225 for VDD and 168 for VSS), and fails where the straps do not
alternate at 17.28 um.

Of the 3% static drop per rail, the partitions take 0.7% and the top 2.3%.
Sign-off measured 0.21% in the partition and 1.77% (11.1 mV) in the top,
1.98% in all, for release 1.0's top and for ECO 1's alike (runs
``release_1_0``, ``release_1_1`` and ``release_1_2``). The drop is static, with ideal
supplies at the feed points.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Of which macros
     - Run
   * - ``link_partition``
     - 16.99 mW
     - 11.74 mW (4 deskew buffers)
     - ``release_1_0``
   * - ``guillemot_cti``, partitions included
     - 145.65 mW at SS
     - 130.68 mW (16 banks 62.73 mW, 4 partitions 67.95 mW)
     - ``release_1_0``
   * - ECO 1's top, partitions included
     - 145.72 mW at SS
     - 130.68 mW, as above
     - ``release_1_2``

The top's figure counts each partition at the 16.99 mW of its own run. The
32 macros draw 109.7 mW of the 145.65 mW (75%), and that share is an estimate.
The macro Liberty is typical only, and its power is what sign-off adds per
macro (2.0 mW a bank, 1.0 mW a deskew buffer) plus the Liberty's clock-pin
energy (1.345 pJ an edge, kept low by the macro clock gates). The activity
comes from a simulation without cell delays, so glitch power is left out and
the whole figure is an estimate too. The IR drop rests on the same power.

Hold
----

Hold was timed at each corner and mode from the final database and the
extracted parasitics, with propagated clocks and the hand-off copy of each
mode's constraints (``make handoff-eco1``, run ``release_1_2``). The worst
slack is the same in both modes, because the worst paths are scan and port
paths, which both modes time alike.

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
   * - ``guillemot_cti``, partitions by their models
     - +26.9
     - +15.6
     - +5.5

These figures come from the flow's extraction; sign-off extracts its own
parasitics and reads the worst hold at FF of ECO 1's top as +7.1 ps and the
partition's as +8.5 ps (run ``release_1_2``). The top's models of the banks
are typical at every corner, so their paths
carry twice the standard derate. The hold buffers below are counted by
``make check-hold-buffers`` on the final DEFs (run ``release_1_2``).

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Area
     - Crossing, macro, scan, other paths
     - Limit
   * - ``link_partition``
     - 1,113
     - 87.73 um2, 2.86% of cells
     - 1.64%, 0.44%, 0.76%, 0.02%
     - 8%
   * - ``guillemot_cti``
     - 4,049
     - 332.12 um2, 4.76% of cells
     - 1.89%, 0.30%, 2.57%, 0.00%
     - 10%

Speed grade 1.2 GHz
-------------------

The grade (configurations ``link_partition_1g2`` and ``guillemot_cti_1g2``,
hand-off views from ``make grade-1g2-handoff`` in ``build/1g2/handoff/``)
has the released ports, outline, pins, bump array and modes. It is built
for these clocks:

.. list-table::
   :header-rows: 1

   * - Clock port
     - Period
   * - ``clk_core``
     - 0.8316 ns (1,202.5 MHz)
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 2.3287 ns (429.4 MHz)
   * - ``hclk``
     - 4.0 ns
   * - every clock port in shift mode
     - 5.0 ns

No pin moved. Every pin of the top and of the partition stands at its
release 1.0 place, which the layout fixes from release 1.0's final DEFs
(1,816 and 779 signal pins compared, run ``grade_layout_5``).

The chip must note two changes at the ports:

- ``ring_ready`` is budgeted at 0.432 ns from the ``clk_core`` edge, not
  0.491 ns, because the block keeps the cycle less the cluster finder's
  0.4 ns. The cluster finder's own side of that path therefore shrinks from
  0.491 ns to 0.432 ns. The hand-off SDC states it (``set_input_delay
  432.0000 ... -max ... ring_ready``).
- ``rx_data_N`` is budgeted from ``rx_clk_N`` at the block's pin in
  functional mode (1.0 ns max, 0.15 ns min), as the PHY launches data with
  its clock. Shift mode keeps the released budget.

The partition's own budgets toward the top stay at 320 ps for inputs and
250 ps for outputs. At the grade the top's measured share of those paths is
490 and 546 ps (``runs/grade_1g2.rst``). This matters only to a
hierarchical check, because the top's sign-off times the real paths.

Insertion from each clock port, flat across both levels with the final
parasitics (``guillemot_cti_clock_insertion.rpt``, run ``grade_handoff``):

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - ``clk_core``, all levels
     - 10,950
     - 306.5, 380.6, 443.7
     - 159.8, 209.6, 245.9
   * - ``clk_core``, top's own registers
     - 6,766
     - 306.5, 383.8, 443.7
     - 159.8, 208.9, 245.9
   * - ``clk_core``, partition registers
     - 4,184
     - 310.8, 375.5, 385.7
     - 169.2, 210.9, 233.5
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 2,847 each
     - 169.6 to 170.1, 211.3 to 211.8, 221.2 to 221.7
     - 90.4 to 90.7, 115.2 to 115.6, 127.0 to 127.4
   * - ``hclk``
     - 92
     - 76.9, 91.4, 92.5
     - 42.8, 51.7, 52.5

The step writer's input registers are clocked 44.9 ps later than their tree
alone would give, on purpose, so that the partitions' ``word_data`` reaches
them in time across the top. The cluster finder's ring registers
should be clocked about 383.8 ps (SS) and 208.9 ps (FF) after the
``clk_core`` edge at the block's port, the mean of the top's own registers.

Hold by corner, from the final databases with the flow's extraction and the
hand-off constraints (run ``grade_handoff``), is the same in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Hold buffers
   * - ``link_partition``
     - +15.6
     - +11.6
     - +8.1
     - 1,057, 2.65% of cells
   * - ``guillemot_cti``, partitions by their models
     - +17.8
     - +15.1
     - +8.9
     - 5,239, 5.90% of cells

Spare base and ECO 2
--------------------

The spare base (configurations ``link_partition_spare`` and
``guillemot_cti_spare``, views from ``make spare-handoff`` in
``build/spare/handoff/``) and ECO 2 (``guillemot_cti_eco2``, views from
``make eco2-handoff`` in ``build/spare/handoff_eco2/``, with the base's
partition) have the released ports, clocks, outline, pins, bump array and
modes. Every pin stands at its release 1.0 place. ``rx_data_N`` is budgeted
from ``rx_clk_N`` at the block's pin in functional mode (1.0 ns max, 0.15 ns
min), as at the grade. The chip sees no other change at the ports.

Spare map
~~~~~~~~~

Each partition holds 10 clusters and the top 13, each of 21 gates, five
flops and a tie cell (specification, Spare base and ECO 2). The map of the
final levels, each spare with its kind, place and clock and the distance
from every register to the nearest cluster, is
``runs/checks/spare/spares_link_partition.txt`` and
``spares_guillemot_cti.txt``, from ``make spare-checks``. ECO 2 uses 17
spares, 15 of the top's cluster 06 and two of its cluster 09, listed in
``runs/checks/eco2/spares_guillemot_cti.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters by clock
     - Spare cells
     - Farthest register
   * - ``link_partition``
     - 8 on ``rx_clk``, 2 on ``clk_core``
     - 260
     - 18.8 um
   * - ``guillemot_cti``
     - 12 on ``clk_core``, 1 on ``hclk`` (cluster 09, beside the AHB slave)
     - 338
     - 41.4 um

A metal fix takes spares of the cluster nearest the logic that it changes.
Spare flops keep their tree and cannot move to another, and they are not on
any scan chain, so a fix that adds state on ``rx_clk`` must use a partition
cluster on ``rx_clk``, and one on ``hclk`` the top's cluster beside the AHB
slave.

Partition budgets
~~~~~~~~~~~~~~~~~

The base's partition is laid out to budgets taken from the top's measured
share of each group of its clk_core ports, counted from the mean clock
arrival at the partition's registers. These replace the released 320 and
250 ps, which assumed 190 ps of top wire. A chip that uses the partition in
another top must keep its share of each path within them:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - First top, sign-off
     - Final top, flow + gap
   * - ``read_issue``, ``realign_req``
     - in
     - 630 ps
     - 572.1 ps
     - 593.7 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 660 ps
     - 626.6 ps
     - 622.3 ps
   * - ``word_valid``, ``word_data``
     - out
     - 660 ps
     - 635.7 ps
     - 636.8 ps
   * - ``link_words``, ``link_status``, ``realign_ack``
     - out
     - 660 ps
     - 621.2 ps
     - 592.9 ps
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 670 ps
     - 634.4 ps
     - 560.0 ps

In sign-off's parasitics the final top takes 564.8, 595.2, 625.4, 581.3
and 556.3 ps of the five groups (run ``realign_top_signoff``). Hold keeps the
released 0 ps for inputs and -40 ps for outputs. The first top is run
``spare_top_1`` (``runs/spare_base.rst``) and the final one
``realign_top_layout`` (``runs/realign_timeout.rst``).

ECO 2 across a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode (``test_mode`` low), after ECO 2, a core register access
that ends with ERROR has not been performed, and every access ends. The
register file ignores a request for 15 core cycles after its synchronized
reset releases. A request raised just before the slave saw CORE_IN_RESET
reaches it by the 9th cycle and is dropped, so the access ends with ERROR,
and software finds the register at its reset value. The first access that
the slave takes after CORE_IN_RESET falls reaches the register file at the
22nd cycle at the earliest and is performed. These counts hold for hclk at
250 MHz and clk_core at 1,122 MHz, and the hold serves clk_core from 850 MHz
to 1.75 GHz at that hclk.

In test mode the hold is off and the register file behaves as in release
1.0. A core pulse of up to about 3 ns can then reset the core while a write's
request is high without CORE_IN_RESET rising, and that access is never
answered. Test programs must not pulse ``core_rst_n`` while a register
access is in flight. An access that the core performs in its last cycles
before any core reset can still end with ERROR, and the reset leaves its
register at the reset value.

The spare base and every earlier release keep the released behaviour: such
an access can be performed and still end with ERROR.

Insertion and hold by corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion from each clock port of the base, flat across both levels with
the final parasitics (``guillemot_cti_clock_insertion.rpt``, run
``realign_handoff``). ECO 2 changes no clock net.

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - SS least, mean, most (ps)
     - FF least, mean, most (ps)
   * - ``clk_core``, all levels
     - 11,058
     - 297.6, 371.3, 402.7
     - 156.2, 205.5, 235.0
   * - ``clk_core``, top's own registers
     - 6,834
     - 297.6, 374.4, 402.7
     - 156.2, 204.6, 230.6
   * - ``clk_core``, partition registers
     - 4,224
     - 301.3, 366.3, 397.1
     - 166.5, 206.9, 235.0
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 2,887 each
     - 158.3 to 159.2, 205.6 to 206.6, 238.5 to 239.4
     - 82.7 to 83.2, 110.4 to 110.9, 129.1 to 129.6
   * - ``hclk``
     - 97
     - 74.4, 89.9, 91.1
     - 41.3, 49.9, 50.6

The register counts include the spare flops, which hang on the trees. The
cluster finder's ring registers should be clocked about 374.4 ps (SS) and
204.6 ps (FF) after the ``clk_core`` edge at the block's port.

Hold by corner, from the final databases with the flow's extraction and the
hand-off constraints, is the same in both modes (run ``realign_handoff``):

.. list-table::
   :header-rows: 1

   * - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Hold buffers
   * - ``link_partition``
     - +27.9
     - +16.1
     - +7.8
     - 710
   * - ``guillemot_cti``, base, partitions by their models
     - +15.7
     - +14.2
     - +9.2
     - 6,066
   * - ``guillemot_cti``, ECO 2
     - +15.7
     - +14.2
     - +9.2
     - 6,066

Ring read port and software
---------------------------

- A beat moves when ``ring_valid`` and ``ring_ready`` are both high.
  ``ring_ready`` may be held low for any time. The block then skips whole
  events, ``ring_crossing`` shows the gap and SKIP_COUNT counts it.
- IRQ_STATUS bits are cleared by writing ones, and ``irq`` is a level.
- From release 1.1, FAULT_LINKS (0x0044) keeps a bit for each link whose
  FAULT flag has risen since software last cleared it, because a
  realignment clears the FAULT flag itself within microseconds. A new bit
  raises IRQ_STATUS bit 4 (LINK_FAULT), enabled by IRQ_ENABLE bit 4. To miss
  no link, the handler writes 0x10 to IRQ_STATUS, then reads FAULT_LINKS and
  writes the value read back; the interface note gives the reason and the
  rules edge by edge. Release 1.0 answers 0x0044 with ERROR.
- Clearing CONTROL.ENABLE while the block runs makes every aligned link
  overflow and fault, so FAULT_LINKS then reads 0xFFFF. Mask IRQ_ENABLE bit 4
  around a disable and clear FAULT_LINKS after enabling again.
- Link registers are copies refreshed every 24 to 27 core cycles. STALE marks
  a copy that could not be refreshed, for example while its quad is in
  reset.
