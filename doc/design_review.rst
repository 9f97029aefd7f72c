Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same reading. Each finding below has a failing case, its severity, the fix taken
into the specification (or the reason for none), and the test or run that
covers it. A test or run marked open does not exist yet, with the reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A single column of four 8.36 x 28 um deskew buffers in a 120 um partition leaves 2 um gaps, about 94 east-west tracks, for 71 write-bus nets per band and more.
     - high
     - Two staggered macro columns (links 0 and 2 west, 1 and 3 about 12 um east), each open over half its height; a band's write bus passes through the neighbouring band's open height.
     - Global route of the first partition floorplan, horizontal congestion read at the macro ends (runs/).
   * - R2
     - Bank read clocks hung on the gated write branch get no edge for reads of steps 4 to 10 between two events' writes.
     - medium
     - Each bank ``wclk`` on the write registers' branch and each ``rclk`` on the read capture registers' branch, each gated by its own port enable.
     - Sustained workload run with the clock-gate wrapper modelled, every beat of steps 0 to 15 checked against the model.
   * - R3
     - The fakeregfile Liberty charges 1.345 pJ per clock edge, about 3 mW per pin; ungated, the 32 macros draw about 214 mW against 48 mW and break the IR split.
     - medium
     - Macro clocks gated by their port enables; IR split 0.7% partition and 2.3% top; power read at the first top with a grid.
     - Sign-off of the gridded top with the sustained workload (runs ``top_signoff_first`` to ``release_signoff``, record ``runs/top_power_grid.rst``): ``macro_power_mw`` 130.7 of 146.3 mW, the 16 banks 62.6 mW (3.9 mW each) and the 4 partitions 68.0 mW, in each of which the four deskew buffers take 11.7 mW; the 32 macros draw 109.6 mW against the 214 mW ungated. ``ir_drop_pct`` 10.04% on the first grid, 1.77% on the last, plus 0.21% in the partition, 1.98% against 3%.
   * - R4
     - 1,280 bank inputs each need 50 ps of hold against 41 to 47 ps of clock-to-output at FF; buffering them takes 187 to 467 um2 against the top's budget of about 390 um2.
     - medium
     - Macro clock pins hung on the register tree so that the macros are clocked 40 to 50 ps early. At the top the clock structure script builds each bank gate's branch itself (one buffer per mirrored bank pair, the gate in their middle) and chooses the tap and buffer size for the lead, because the tree builder's own branch under the gate was too slow for any tap to give it.
     - Own check ``make check-hold-buffers`` on the routed top. After the first tree and hold repair (runs ``top_route`` and ``routed_checks``): 3,053 hold buffers, 241.6 um2, 3.43% of the top's cell area against 10%; the bank inputs take 1.20% (about 84.5 um2, 35% of the hold-buffer area), with the banks clocked 38.3 and 37.8 ps ahead of their registers. On the last grid (run ``release_signoff``) the bank gates lead by only 23.3 and 18.4 ps: 5,428 buffers, 453.1 um2, 6.27%, of which the bank inputs take 2.60% (187.5 um2, 41%). With the built branches (run ``top_closure``, record ``runs/top_closure.rst``) the banks lead by 49.1 and 47.2 ps on the placed design and 59.7 and 52.4 ps routed at SS: 4,042 buffers, 331.6 um2, 4.77%, of which the bank inputs take 0.30% (20.9 um2, 6%).
   * - R5
     - 4 x 120 um of partitions and three 10 um channels fill the west edge, with no rows for port buffers, and a 150 um L leaves a 15 um tile channel.
     - low
     - Partitions 5 um in from the west edge with a strip of rows for port buffers; 10 um channels.
     - Floorplan check script on the first top floorplan (channel widths, west-edge port buffer placement).
   * - R6
     - 5,120 to 6,144 register bits and about 9,200 mux bits plus control give the top 18,000 to 20,000 cells, not 16,000.
     - low
     - The plan carries 18,000 to 20,000; the first synthesis count is recorded against the estimate. Nothing is cut or padded.
     - First synthesis of the top, cell count and area (runs/).
   * - R7
     - One bit error in an event header keeps lock but frames no event, so that link pairs event k with the others' k+1 forever; a marker on a different event also passes if that link is early.
     - high
     - Frame by count once aligned, write exactly 56 words per event, flag damaged headers, check each header's event number, start only when all 16 report the same marker event number.
     - Bench cases: one corrupted header at zero skew with link 9 checked for ten events; one link's marker on a different event.
   * - R8
     - A read of an rx counter while its quad is in reset with ``rx_clk`` stopped waits for ever.
     - high
     - Core-side shadows refreshed by a free-running snapshot handshake; reads never wait on ``rx_clk``; a stale bit.
     - Bench case: ``rx_clk_1`` stopped in reset, link 5 counter then a core register read, each within a fixed bound.
   * - R9
     - An AHB write whose address phase precedes a core reset by one cycle is performed after release with OKAY, or a late acknowledge completes the next access.
     - high
     - CORE_IN_RESET flag, ERROR for waiting and new core accesses, request synchronizer reset to "already seen", new request only after the acknowledge is low.
     - Bench case: ``core_rst_n`` one hclk cycle after a write's address phase, 2-cycle and 1 us resets.
   * - R10
     - A one-sided reset clears the write pointer under a live synchronizer, and the reader sees words that were never written.
     - medium
     - A reset of either side clears both pointers; ``link_words`` reads 0 while either is asserted.
     - Bench case: ``rx_rst_n_1`` with steps 54 and 55 pending; no stale word reaches the ring port.
   * - R11
     - A ring-port stall of about 90 cycles at 120 ns skew overflows the earliest buffer and costs an orbit; after a long stall an old FULL slot is delivered untagged.
     - medium
     - Skip the whole event on all links when no slot is free; count it; every beat carries ``ring_crossing``. The threshold is 56 words, not the planned 60, because the stall runs overflowed at 60 (the crossing loop lets a link write seven more words).
     - Bench cases: ``ring_ready`` low for 100 and 10,000 cycles at 120 ns skew, skips counted, the first tag checked.

Second review
-------------

These cases were raised by reading the plan; each was worked through against
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The PHY launches with ``rx_clk`` at its own pins. Port budgets count from the clock at the registers, so up to 350 ps of insertion is credited to the PHY, and a rising-edge input register captures up to 200 ps after the data may change.
     - high
     - A falling-edge capture register ahead of R0, half a period after the launching edge, with margin both ways whatever the insertion. A timing check from the ``rx_clk`` port with propagated insertion is added to the own scripts once the partition has a tree.
     - Own check ``make check-phy-capture`` (run ``phy_capture_check``): passes with the falling-edge register at SS and FF over 0 to 350 ps of insertion, and fails by 214 ps of hold on a rising-edge copy. On the routed partition with its parasitics and built ``rx_clk`` tree (``make check-routed``, run ``routed_checks``): setup +283.2 ps and hold +1,191.8 ps at SS, +231.8 and +1,281.0 ps at FF.
   * - S2
     - A link that leaves alignment in the last event before a marker restarts at the marker while the other links still hold words of the previous event, so every later event mixes two events unseen.
     - high
     - A realignment request and acknowledge to each partition: writes stop and both pointers of every buffer clear; links arm only after all four acknowledge.
     - Bench case: one link faults in the last event before a marker; every link restarts at the same event.
   * - S3
     - An asynchronously asserted "core in reset" flag reaches flops of the running hclk domain by different delays, so a read can end OKAY with false data; the rx reset flag has the same fault in the core domain.
     - high
     - The asynchronous catch is followed by two flops of the receiving clock before any logic reads it; pointer masks are released only after both pointers have cleared.
     - Bench cases of the core and rx resets in mid-traffic (R9, R10); structure checked by the crossing check at sign-off.
   * - S4
     - A local crossing counter sampled at issue tags an event that waited in the deskew buffers for a slot with the wrong crossing.
     - medium
     - The tag is the marker header's crossing number plus six for each event issued or skipped; the local counter is only recorded.
     - Bench case: long ``ring_ready`` stalls at 120 ns skew, tags checked against the model (R11).
   * - S5
     - An rx reset one cycle after step 55 is issued clears the pointers before the read, and the event is already leaving on the ring port with a wrong or old ring 55.
     - high
     - The reader starts an event only after step 55 has returned ``word_valid`` from all four partitions; an event with a lost step is dropped. About four cycles are added to the latency budget, which stays within 24.
     - Bench case: ``rx_rst_n_1`` with steps 54 and 55 pending (R10).

Review of ECO 1
---------------

The link fault record of release 1.1 was reviewed before its RTL patch was
written, by a reader who had the requirements, the specification and the
change, and who worked each case against the released RTL. Finding E3 was
also simulated on the released RTL. The fixes went into the interface note
(Link fault record, AHB-Lite slave) and the specification (ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The plan decoded words 0x11, 0x0E and 0x0F without saying that a local access must be in progress. Partition registers at 0x1044, 0x1038 and 0x103C + 0x100p have the same word numbers, and ``read_data`` holds through its D pin, so a decode by index alone would OR FAULT_LINKS into partition reads, let partition writes clear it, and change ``read_data`` while the hclk side takes it.
     - high
     - Every new decode is ANDed with ``pending`` and ``address[8]`` low, and clears and writes with ``write``, as the released local write is. The note states that partition registers never touch FAULT_LINKS or IRQ_STATUS, and that a read value holds until the slave has taken it.
     - Run ``fault_links``: writes to 0x1044, 0x1038 and 0x103C of every partition leave FAULT_LINKS, IRQ_STATUS and IRQ_ENABLE as they were, and FAULT_LINKS reads at one edge either side of a rise return the value before their edge. Equivalence of the ECO netlist with the patched RTL (sign-off ``equiv``).
   * - E2
     - Software that reads FAULT_LINKS before clearing LINK_FAULT loses a link that rises between the read and the IRQ_STATUS write: its bit is set but no interrupt reports it, and later rises of that link change nothing.
     - medium
     - The note gives the order: write 0x10 to IRQ_STATUS, read FAULT_LINKS, write the value back. It says that this order can give an interrupt with no new bit.
     - Run ``fault_links``: the documented order, with a partial clear in between, checked against the model of the register rules.
   * - E3
     - A core reset shorter than two hclk cycles can end before CORE_IN_RESET rises. An access already under way is then performed by the core after the reset and still ends with ERROR. A clearing write of FAULT_LINKS can so take effect while the bus reports an error. This is release 1.0's behaviour for every core register.
     - medium
     - Stated in the AHB-Lite rules and the link fault record. The RTL is not changed, because the ECO keeps release 1.0's logic, and it is listed under the specification's known weaknesses.
     - Not in the testbench: the reviewer's simulation of the released RTL only.
   * - E4
     - The exact-edge cases (a rise at the edge of a clearing write) cannot be aimed or judged from the ports, because the perform edge and the fault edge were not given.
     - medium
     - The note gives the perform edge (the 4th or 5th ``clk_core`` edge after the ``hclk`` edge that raises the request) and a rise 4 or 5 core edges after the fault edge. The coincidence is arranged by observing the core side of the handshake, and judged at the AHB port.
     - Run ``fault_links``: clearing writes of FAULT_LINKS, writes of IRQ_STATUS bit 4 and reads of FAULT_LINKS placed at the set edge and one edge either side, each offset hit.
   * - E5
     - A link whose rx reset is asserted can still set its bit: a fault set at the last ``rx_clk`` edge before the reset, and, with ``rx_clk`` stopped, a held fault that rises again after every core reset.
     - low
     - The note restricts "no rise" to faults that the receiver would set after the reset and states both exceptions.
     - Run ``fault_resets``: faults sent to quad 1 during its rx reset set no bit, the rx reset asserted just before and just after the edge that sets a fault, and ``rx_clk_3`` stopped with a held fault across a core reset.
   * - E6
     - "A hclk reset alone changes neither FAULT_LINKS nor IRQ_STATUS" is false for a clearing write in flight when ``hresetn`` falls, which the core completes.
     - low
     - The note adds the exception.
     - Run ``fault_resets``: an hclk reset that cuts a clearing write, which the core still completes.
   * - E7
     - The rules table gave LINK_FAULT per link and left its value open for a rise on a set bit at the edge of a write of 1 to IRQ_STATUS bit 4.
     - low
     - LINK_FAULT has a table of its own.
     - Equivalence of the ECO netlist with the patched RTL (sign-off ``equiv`` and ``rtl``).
   * - E8
     - CONTROL.ENABLE cleared while the controller runs lets every aligned link overflow and fault, so FAULT_LINKS reads 0xFFFF and can no longer tell a disable from a link fault.
     - low
     - The note states it, and tells software to mask IRQ_ENABLE bit 4 around a disable and clear FAULT_LINKS after enabling again.
     - Run ``fault_links``: CONTROL.ENABLE cleared in mid-traffic gives 0xFFFF with ``irq`` masked, and the bits are cleared after enabling again.
   * - E9
     - The rise logic sits behind the controller's copy, whose D pin the partitions' ``link_status`` reaches over a long wire, and its slack was not shown.
     - low
     - A first layout took the rise from the copy's D pin and missed setup by 132 ps on that path. The rise now comes from the copy and a second register one cycle behind it, both flops of the top, so a FAULT_LINKS bit is set one edge later. The run record gives the slack of the new paths.
     - Runs ``eco1_layout_d_pin`` and ``eco1_layout`` (``runs/eco1.rst``).

Review of the speed grade plan
------------------------------

The plan of the 1.2 GHz speed grade was reviewed against the requirements and
the grade's limits before the grade was laid out. The grade's periods,
uncertainties, port budgets, longest bound, macro powers and goals were
recomputed from the released values, and the four findings below went into
the plan, the grade's limits and the specification (Speed grade 1.2 GHz).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The partition's released +78.4 ps is ``rx_data`` into the falling-edge capture flops. Half the grade's rx period is 1,164.4 ps, so counted from the mean clock arrival at the registers the partition keeps about +0.3 ps and the flat check about -32.8 ps, on a path of a port buffer, a wire and one flop.
     - high
     - ``rx_data`` is timed from ``rx_clk`` at the pin in the grade's limits and constraints, as the PHY launches the data with its clock. The rx tree's insertion then counts for setup and against hold.
     - PHY capture check at 2.3287 ns on the grade's routed partition (run ``grade_layout_5``): at SS +35.0 ps setup with no insertion, +385.0 ps with 350 ps, +196.5 ps with the built tree; hold +966.1 ps or more. At FF +63.7, +413.7 and +150.8 ps, hold +960.7 ps or more. Sign-off of ``link_partition_1g2`` passes slack at every corner and mode (runs ``grade_partition_signoff`` and ``grade_partition_release``).
   * - G2
     - The testbench already has its twelve runs, so a new skew run would fail the design check, and the released skew run holds 47 blocks, 109.4 ns at the grade. The skip threshold is 56 words, not 60.
     - high
     - The grade's testbench patch widens the released skew run: the earliest and latest links in one quad with no bit offset, 52 blocks apart, and the run prints the skew that it built. The threshold is corrected in the specification.
     - Run ``grade_tb_skew``: the skew run prints 121.1 ns and passes at ``+period_ns=0.8316`` on the grade's RTL with its short and long stalls, with seeds 3 to 10 as well. On the final netlists it runs in sign-off's ``gatesim``, which passed for both grade configurations (runs ``grade_partition_release`` and ``grade_top_release``).
   * - G3
     - ECO 1's top, the function that the grade rebuilds, has +35.7 ps and not +36.7 ps, so the top needs about 22 ps.
     - low
     - The plan quotes ECO 1's top.
     - None beyond the grade's sign-off.
   * - G4
     - ``ring_ready`` arrives at 0.432 ns at the grade instead of 0.491 ns, which the cluster finder must meet.
     - low
     - The integration notes state it.
     - The grade's hand-off SDC, read back (run ``grade_handoff``).

Review of the spare base and ECO 2 plan
---------------------------------------

The plan of the spare base and ECO 2 was reviewed against the requirements,
the three new limits files and the released RTL of the register handshake,
before either was laid out. The spare counts, distances, utilization, the
budget arithmetic at 546 ps, the nets-rerouted goal and the local timing of
a spare-built path held up. The five findings below went into the plan, the
RTL patch, the testbench patch and the base's own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A ten-cycle hold after a core reset is too short: a 0.2 ns reset just after an hclk edge, with a write two hclk edges later, reaches the core's edge detector after the hold, and the write is performed and ends with ERROR. A hold longer than about 20 cycles swallows the first access after CORE_IN_RESET falls and hangs the bus.
     - high
     - The window is derived from both bounds at 250 MHz and 1,122 MHz: the latest dropped request rises at core cycle 9 after the release and the earliest new one at cycle 22. The hold is 15 cycles, a four-bit counter that stops at 15, with 6 cycles of margin at each end (specification, Spare base and ECO 2).
     - Reset window sweep (``make eco2-window-bench``), 12 reset lengths from 0.2 to 100 ns against 16 phases to hclk, with a write at the latest start that the slave still takes and a new access at the earliest: 1,281 writes pass on ECO 2 in functional mode. A sweep of the hold length on scratch copies passed holds of 8 to 21 cycles and failed 6, 7, 22 and 24, so the sweep sees both ends.
   * - S2
     - A reset during a write whose request is already high is handled since release 1.0, so that case passes on the base and proves nothing. Reads have no side effect.
     - high
     - The extended resets run places 16 pulses of 0.2 to 2.6 ns by time across a SCRATCH write's address phase in 0.25 ns steps, reads SCRATCH back after each ERROR and expects its reset value, and makes a write and a read just after CORE_IN_RESET falls after long resets. Reads are checked only for ERROR and for ending.
     - ``make eco2-base-bench``: the run fails on the spare base's RTL (SCRATCH reads the written value after a write answered ERROR, 0.2 ns reset at 0.125 ns after the address phase's edge) and passes on ECO 2 (``make eco2-bench``). The same on the final netlists is listed in ``runs/eco2.rst``.
   * - S3
     - Spare flops on clk_core alone leave the rx_clk and hclk logic without a metal fix, and a spare flop cannot change trees later.
     - medium
     - Each cluster's flops hang on the tree of the registers nearest to it: rx_clk in the partition's receiver and write side, hclk beside the AHB slave, clk_core elsewhere. Each clock gets at least one cluster.
     - The spare map check (``make check-spares``, records ``runs/checks/spare/spares_*.txt``) gives each spare flop's clock, and the clock tree checks count them in every tree's skew.
   * - S4
     - Budgets set at the flow's share are still too kind, since sign-off read 14 ps more on these wire-heavy paths at the grade, and a share measured once on a top closed against the old partition may change.
     - medium
     - The share was measured on the base's first top in sign-off's parasitics, per port group (572 to 636 ps), and the budgets are set 24 to 58 ps above it (630 to 670 ps). The final top's shares are checked against the budgets with the measured gap of 15 ps added, as one of the base's own checks, which fails on the released budgets.
     - ``make check-port-shares`` and its self-test on the final top (records ``runs/checks/spare/port_shares.txt``): 560.0 to 636.8 ps with the gap, and 556.3 to 625.4 ps in sign-off's parasitics (run ``realign_top_signoff``), all within the budgets; before and after in ``runs/spare_base.rst`` and ``runs/realign_timeout.rst``.
   * - S5
     - In test mode the reset synchronizers and the catch are bypassed, a short core pulse resets the core without raising CORE_IN_RESET, and a hold would swallow the next request and hang the bus where release 1.0 performs the access.
     - medium
     - The hold is qualified by ``test_mode`` low, one spare NOR2 on the static ``test_mode`` net, and a test-mode access behaves as released. The claim is stated for functional mode.
     - The reset window sweep with ``+mode=test``: 450 writes made after the pulse are performed and end on ECO 2, as on the base. A hold without the qualification failed that sweep on a scratch copy (54 writes).

