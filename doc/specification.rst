Guillemot-CTI specification
===========================

Guillemot-CTI is the link input stage of one of six time-multiplexed Level-1
calorimeter trigger processors. It receives 16 serial links from four PHY quads,
checks and aligns them, stores each event in a ring-ordered bank array, and hands
it to the cluster finder over a 512-bit valid/ready port. Every sixth bunch
crossing brings one event, so the block takes one event per 168 core cycles and
reads it out in 112. It is built on ASAP7 with OpenROAD-flow-scripts and the project's
own Tcl hooks, from Verilog RTL.

What is seen at the pins and registers is specified in the interface note;
this document gives the structure behind it and derives
its sizes and margins.

Levels and names
----------------

One partition is hardened and instantiated four times at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - Partition
     - ``link_partition``
     - ``u_partition_0`` to ``u_partition_3``
     - 20,000
     - 4 x fakeregfile_64x64 (deskew buffers)
   * - Top
     - ``guillemot_cti``
     - one
     - 18,000 to 20,000 (the requirement's estimate is 16,000)
     - 16 x fakeregfile_128x64 (ring banks)

The sizing parameter is ``LINKS_PER_PARTITION``. The build uses 4, the planned value.
The first synthesis of each level records its cell count in the run table, and
the choice is kept there. A 3-link partition would stretch the event period to
eight crossings (224 core cycles) and need a gearbox, which is to be built only if 3
lands clearly nearer 20,000 cells than 4.

Modes are ``func`` and ``shift``. SDC clock names are ``clk_core``, ``rx_clk``
(partition) or ``rx_clk_0`` to ``rx_clk_3`` (top), and ``hclk``. In ``shift``
every clock port carries one 200 MHz test clock under the same names.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``clk_core``
     - 0.891 ns
     - chip synthesizer
     - read side of the deskew buffers, top datapath, banks, registers
   * - ``rx_clk_N``
     - 2.495 ns
     - PHY quad N, phase unknown
     - receivers and write side of the deskew buffers in partition N
   * - ``hclk``
     - 4.0 ns
     - fabric
     - AHB-Lite slave
   * - test clock
     - 5.0 ns
     - tester, on every clock port
     - every flop, in ``shift``

All three kinds are asynchronous to each other in the design. Every crossing is
one of the following, and each is bounded in the constraints by a maximum delay
of one core period (0.891 ns) with its hold check cut.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - deskew write pointer
     - ``rx_clk`` to ``clk_core``
     - Gray code, two flops, then a binary register
   * - deskew read pointer
     - ``clk_core`` to ``rx_clk``
     - Gray code, two flops
   * - realignment request and acknowledge, PRBS mode
     - both ways
     - level, two flops
   * - link status fields, counter snapshots
     - ``rx_clk`` to ``clk_core``
     - held data, qualified by a synchronized level or toggle
   * - register request and acknowledge
     - ``hclk`` to ``clk_core`` and back
     - four-phase level handshake, two flops each way, address and data held
   * - reset flags
     - each reset into the other domains
     - asynchronous catch, then two flops of the receiving clock

Resets
------

Each domain has its own active-low reset port, asserted asynchronously and
released through a two-stage reset synchronizer in each level that uses it. The
RTL uses synchronous resets behind those synchronizers, because no ASAP7 scan
flop has an asynchronous reset. In test mode the synchronizers are bypassed.

A reset that must be seen by a domain that keeps running is never used there
straight from its asynchronous catch. The catch is a reset synchronizer of the
receiving clock whose reset input is the foreign reset, so it asserts at once
and holds for at least two receiving cycles; two more flops of the receiving
clock follow it before any logic reads it. This is how the core reset reaches the
hclk side (CORE_IN_RESET) and the write sides, and how an rx reset reaches the
read side of its partition.

- rx reset of quad N. Its receivers lose lock and clear their write pointers. The
  read side of the partition sees the flag within three core cycles, masks
  ``link_words`` to 0, clears the read pointers, stops answering ``read_issue``
  and sets ``rx_reset`` in ``link_status``. The mask is released only after the
  reset has ended and the synchronized write pointer reads 0, so no pointer jump
  is ever read as data. The write pointer passes two synchronizer flops and a
  binary register before it is used, one stage more than the flag, so the mask is
  always in place before a jump could arrive. The controller drops the event in
  progress and realigns.
- core reset. All read and write pointers, the alignment controller, the slot
  state, the counters and the ring port clear. The write sides see it through
  their own flags and disarm; after release they wait for the realignment
  handshake and the next orbit marker.
- hclk reset. The AHB slave and its half of the register handshake clear. Its
  acknowledge synchronizer resets to "acknowledge high", so a new request starts
  only once the core's acknowledge is seen low. An access in flight in the core
  completes there, and its result is discarded.
- AHB during core reset. The CORE_IN_RESET flag rises within three hclk cycles
  and falls four hclk cycles after release. A waiting access then ends with
  ERROR, and new core accesses get ERROR. The core side of the request
  synchronizer resets to "request already seen", so a request pending across a
  core reset is never performed.

No port accepts a transfer while the logic behind it is in reset.

Data path
---------

Per link, in the partition, on ``rx_clk``:

1. Capture. A falling-edge register takes the 66 bits of the link at the west
   edge. The PHY launches data with the clock at its own pins, and the partition's rx tree
   delays the register clock by up to 350 ps. A rising-edge register would then
   capture up to 200 ps after the data may change. The falling edge sits half a
   period (1.25 ns) later, which leaves at least 0.25 ns of setup after the 1.0 ns
   valid time and about 1 ns of hold, whatever the insertion.
2. R0. The rising-edge input register, half a cycle after the capture.
3. R1. Block lock (66-bit window of R0 and the word before it, at one of 66
   offsets), descrambling with the previous block's last 58 payload bits, block
   type decode and framing. The stage ends in the write request register
   (payload, 6-bit address, enable).
4. R2. Write into the deskew buffer on the gated ``rx_clk``, and update of the
   Gray write pointer (6 address bits and a wrap bit) on the same edge. The
   CRC-32 (64 bits a cycle) and the PRBS-31 check run beside R2 on copies of the
   payload, in registers gated while idle.

One event on a link is 60 blocks (six crossings): header, 56 data blocks,
trailer, two idles. Only the 56 payload words are written. Once aligned, a link
frames by count and writes exactly 56 words per event even when a header or
trailer is damaged, and checks each header's event number. The framing rules are
in the interface note.

Read side, in the partition, on ``clk_core``:

5. The write pointer crosses in two flops and is converted into a binary register.
   Full and empty use the wrap-bit compare of the pointers (Design and
   Verification of an On-Chip-Bus DMA Controller Chip, section 2.2.2): equal
   pointers are empty, equal address bits with different wrap bits are full. Each
   link reports its word count in ``link_words`` from a port register.
6. The partition registers ``read_issue`` at its port. If all four buffers hold a
   word and no reset or realignment is active, it reads them at the read pointers
   (one gated ``rclk`` for the four macros) and advances the pointers. The 256
   bits leave from the ``word_data`` output register two edges after the port
   register, with ``word_valid``. Otherwise ``word_valid`` stays low and nothing
   advances.

Top, on ``clk_core``:

7. The alignment controller takes ``link_words`` and ``link_status`` into port
   registers. It issues a step when every link holds a word that no issued step
   has claimed. The round trip from an issue to its effect on ``link_words`` at
   the controller is five cycles, so it counts the issues of the last four cycles
   as claimed and can issue on consecutive cycles.
8. Each issue carries a tag (step, slot, write or skip) down a four-stage delay
   line that meets the returned words at the 1,024-bit step input register.
9. Write rotator in two registered stages: rotate by e mod 4 words, then by
   4 x (e div 4 mod 4) words, two mux levels each. The second stage is the bank
   write register. Sector s of step e goes to bank (s + e) mod 16 at address
   {slot, e}.
10. Slots are FREE, WRITING, FULL or READING. A slot becomes FULL when step 55
    has returned from all four partitions; a step that returns without
    ``word_valid`` from any partition drops the event and starts a realignment.
11. The ring reader takes FULL slots in order. It reads all 16 banks once per
    ring at {slot, e}, captures the 1,024 bits, rotates them back by e and sends
    half 0 and then half 1 into a two-entry buffer at the east edge. The
    ``ring_*`` outputs are taken from the buffer's entries by a two-way select, so
    ``ring_ready`` reaches only the buffer's pointer and valid flops. The reader
    pipeline holds, by a registered stall, when the buffer could overflow; a
    held bank keeps its read data, because its gated ``rclk`` has no edge. The
    slot is FREE once its last ring is captured.

Every beat carries the event's crossing number. The controller takes the marker
header's crossing number at alignment and adds six, modulo ORBIT_LENGTH, for each
event issued or skipped, and stores it with the slot. A counter sampled at issue
time would misnumber an event that waited in the deskew buffers for a slot.
``crossing_zero`` restarts the local crossing counter (28 core cycles a crossing,
ORBIT_LENGTH crossings an orbit), which is recorded in ALIGN_INFO at each
alignment and read in CROSSING.

Realignment
-----------

Realignment flushes every link, healthy ones included. Without that, a link that
left alignment in event N-1 would restart at marker event N while the other 15
still hold the last words of N-1, and every later event would mix two events
without any check noticing. The controller therefore raises ``realign_req`` to
all four partitions; each stops its writes, clears both pointers of every buffer
and acknowledges once its write sides have confirmed and the read side sees the
cleared pointers. Only after all four acknowledge does the controller release the
request, and the links arm for the next marker together. A link that misses the
marker waits for the next one. If some link has aligned and not every link has
156 core cycles (139 ns) later, the controller gives the alignment up and
realigns again. Legal skew brings the last link within about 128 ns of the
first, and the links then arm again within about 170 ns of the first
alignment. That is ahead of the next marker of a link that missed this one,
since an orbit lasts at least 299.4 ns (ORBIT_LENGTH 12) and the skew is at most
120 ns, so the next alignment lands at every ORBIT_LENGTH. Releases 1.0 to 1.3
have no time-out and realign only when the aligned links overflow (Known
weaknesses).

A realignment drops every event that holds a slot and is not yet readable, and
DROP_COUNT counts each: the event in progress, and from the issue of its step 55
until it is readable also the next event, which has then claimed the other slot.
An event that waits for a free slot holds none and is not counted. Events
already FULL are still delivered.

The protocol models fixed the following rules of the handshake. Each was found
as a counterexample, and each is a testbench case.

- The read side clears its read pointers as soon as it sees ``realign_req``
  rise; its acknowledge waits for empty pointers.
- A write side raises its confirm once it has stopped writing and cleared its
  write pointer, and drops it when it sees the request fall. The read side
  acknowledges only on a confirm that it has seen low since its last
  acknowledge or reset, and only when every synchronized write pointer reads 0.
- ``realign_ack`` rises only when no ``read_issue`` is unanswered. Otherwise an
  old issue answered after the realignment returns a word of the new event
  under a discarded tag, and the next step reads one word ahead. In the
  partition this holds by timing: an issue is answered two cycles after its
  capture, and the acknowledge waits for the write sides' confirms through
  two synchronizers of the other clock, several cycles longer.
- ``realign_ack`` falls only after the request has fallen and every confirm has
  been seen low. Otherwise the controller could raise the next request before a
  write side had seen the last one fall, and that link would never arm.
- A core reset clears the write side's request synchronizer from its
  asynchronous catch, and the read side's confirm synchronizer resets to
  "confirm high". Otherwise a short core reset leaves a stale confirm that
  acknowledges a request under which the write side then disarms, and the
  handshake deadlocks.
- The ``aligned`` and marker fields of ``link_status`` are qualified by the
  confirm: a link reports aligned only after it has aligned under the latest
  released request, so the controller never aligns on a marker from before the
  realignment.
- The controller keeps a realignment cause (an rx reset or a fault) that comes
  while it waits for the acknowledges to fall, and realigns again once they
  are low.
- Tags still in the delay line when a realignment starts become discards, so a
  late return never writes into a slot that a later event has claimed.
- A skip is decided with the fullest buffer at 56 words, a whole event. A
  write shows in the controller's count about 8 ns late (rx edge, Gray
  synchronizer, binary register, ``link_words`` and the top's input register),
  and the first skipped read reaches the write side about 9 ns after the
  decision. A link can write up to seven words in those 17 ns, so a threshold
  of 60 overflows, as the stall runs of the testbench showed. A waiting buffer
  rests at 56 over the four blocks between two events' payloads, so the skip is
  decided in that gap with eight entries free.

Register path
-------------

The hclk domain holds the AHB-Lite slave (DMA Controller: from AMBA-AHB to
Transfer Control Descriptors, section 2.1), the ID and BRIDGE_STATUS registers
and the hclk half of the register handshake. A core register access raises a
request level with its address and data held; the core side performs it on the
synchronized rising edge, answers with an acknowledge level and holds the read
data; the slave completes on the synchronized acknowledge and drops the request;
the core drops the acknowledge when it sees the request fall. Partition registers
are reached from the core register file over the registered ``reg_*`` bus, one
access in flight.

Counters that live on ``rx_clk`` are copied into core-side shadows by a
free-running snapshot handshake in each partition, so an AHB read never waits on
``rx_clk``. A shadow older than 256 core cycles, or of a quad in reset, reads as
stale.

Latency budget
--------------

From the ``rx_clk`` edge that captures an event's last payload word on the latest
link to the first ``ring_valid`` of that event, with ``ring_ready`` high:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - R0 to R2 (two rx cycles)
     - 5.6
   * - Pointer synchronizer and binary register, worst phase
     - 3
   * - ``link_words`` port register, top input register
     - 2
   * - Controller issue
     - 1
   * - Partition port register, buffer read, ``word_data`` register
     - 3
   * - Step input register (step 55 seen from all four)
     - 1
   * - Reader start, bank address
     - 1
   * - Bank read
     - 1
   * - Capture
     - 1
   * - Rotate into the output buffer
     - 1
   * - Total
     - 19.6

The requirement is 24. Waiting for step 55 to return before the read starts
costs four cycles against issuing-time start, and it is what keeps a word that an
rx reset cleared from reaching the ring port. The testbench measures the figure.

Deskew sizing
-------------

120 ns of skew is 48.1 rx cycles. The earliest link then holds at most 48 words
when the latest one lands its first, plus about three in the synchronizer and
issue loop, against 64 entries. A stalled read port costs an event slot first
(56 idle cycles per event at full rate) and then deskew room up to the skip
threshold of 56 words, one whole event. Beyond that whole events are skipped on all links
together, so overflow can only come from a link fault or a frequency offset, and
it realigns.

Throughput
----------

A link delivers one event per 60 rx cycles, 168 core cycles. Issuing takes 56 of
them and reading 112, so both sides keep up with a margin of 112 and 56 cycles per
event. The two slots let one event be written while the other is read.

Floorplan
---------

A partition is a 1:2 rectangle standing with its long side on the west edge. Its
four macros take 4 x 8.36 x 28.0 = 936 um2; with about 20,000 cells at an average
of 0.25 um2 (scan flops included) the cells take about 5,000 um2, so at 54%
utilization the core is about (5,000 + 936) / 0.54 = 11,000 um2, a core of about
74 by 148 um. The exact outline follows from the first synthesis. The four links
run as bands from south to north, each a quarter of the height. In each band the
PHY pins and capture registers sit at the west edge, the receiver in the west
half, and the deskew buffer mirrored so that its pins face east toward the read
side. The macros block M1 to M4, and only M2 and M4 run east-west, so the buffers
stand in two staggered columns: links 0 and 2 in the western one, links 1 and 3
about 12 um further east. Each column is open over half its height, and a band's
write bus passes its macro through the neighbouring band's open height. The read
side and the ``word_data`` registers sit east of the macros, by the east-edge
pins. The partition routes on M1 to M5 and has its supply pins on M5.

The top is an L with the control processor tile in its north-east quarter. The
partitions stack along the west edge, partition 0 at the south, 5 um in from the
die edge so that a strip of rows holds the buffers of the west-edge ports, with
10 um channels between them and toward the tile. The top's own logic fills the
south-east quarter in data-flow order from west to east: step input registers,
write rotator, the 16 banks as a 4 by 4 array whose pin edges face logic channels
of 10 to 12 um, read rotator, and the ring output buffer at the east edge. Buses
from partitions 2 and 3 run south over the partitions on M6 and M7. AHB logic
sits at the notch edge and the crossing counter at the south edge. The top routes
on M1 to M7.

Clock structure
---------------

``clk_core`` enters at the notch's inner corner. Each partition builds its own
``clk_core`` and ``rx_clk`` trees, and the top balances its registers to the
partitions' insertion. Macro clock pins are taken off the macro tree and hung on
the register tree: every ``wclk`` on the branch of the registers that write it,
every ``rclk`` on the branch of the registers that capture its data, so that a
macro is clocked 40 to 50 ps ahead of the flops that feed it. Each macro clock is
gated by its port's enable: at the top all 16 bank write clocks by one gate and
all 16 read clocks by another, in a partition each buffer's write clock by its
own gate and the four read clocks by one.

The clock structure script builds the gated branches itself and holds the lead
by design. Each macro clock pin gets a buffer beside it. At the top one buffer
serves each mirrored pair of banks, whose clock pins face each other across the
11 um channel, and the gate stands in the middle of its eight buffers, so the
gated branch is one gate and one buffer deep. The script then tries the tap on
the register tree one level above the leaves and upwards, each with the
buffer sizes listed in the flow's settings, and keeps the tap and size whose
lead, on the placed design with the tree's wires, comes nearest 40 to 50 ps. The kit's
Liberty charges 1.345 pJ per clock edge, about 3 mW per pin at 1.122 GHz.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test enable
tied to ``scan_en``. Besides the macro clocks they hold the rotator and bank write
registers, the read capture register and the CRC and PRBS state when idle.

Power grid
----------

Of the 3% static drop per rail, the partitions take 0.7% and the top 2.3%,
because the two add and the top carries the banks and the long path from the
bumps. Macro power is 2.0 mW per bank and 1.0 mW per deskew buffer. Partitions
have a mesh on M1 to M5 with M5 supply pins. The top adds M6 and M7 and a mesh to
M9 fed at a bump array. Sign-off reads M8 and M9 at 0.4 ohm a square and the
rules allow straps of 2 um at most, so the top's M9 carries the rails in
2 um straps alternating 17.28 um apart under a staggered bump array (34.56 um
a rail), and M8 crosses them every 4.32 um.
The banks draw about 6 mA each from M4 bars 0.096 um wide, so each bank has a
grid of its own up to M7. SLVT is held under 32% of cells at each level.

Test
----

Full scan with ASAP7 SDFH flops (SDFL for the falling-edge capture registers),
swapped and stitched by the project's own odb scripts. Each chain stays in one clock tree
and holds at most 500 flops. A partition has ten chains (2,843 rx_clk flops need six and 1,042
clk_core flops three) and the top twenty of its own (about 6,750 clk_core
flops need fourteen, hclk one), on ``scan_in``/``scan_out``. No chain ends on the first stage of a
synchronizer. Reset synchronizers and the asynchronous catch flops are not
scanned.

Verification
------------

The reference model is cycle-free: it takes the
blocks sent on each link and produces the beats that the ring port must deliver,
with their crossing numbers, and the counts of skipped and dropped events. The
self-checking top-level testbench drives 16 link transmitters (scrambler,
framing, CRC, bit offsets, skew up to 120 ns, error injection), a cluster-finder
sink with random ``ring_ready``, and an AHB master. Its runs are listed with the tests.

RTL freeze
----------

The RTL is frozen at commit 0c9bcdc ("Qualify ring_last by ring_valid"), the
last change to ``rtl/``. Both levels were routed and signed off from it, and
none of those runs called for an RTL change. From the freeze on, a change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message.

ECO 1: link fault record
------------------------

Release 1.1 adds the FAULT_LINKS register and the LINK_FAULT interrupt bit of
the interface note (Link fault record) to the released top as an ECO. The
partition, its GDS and views, the top's ports and every placed cell of the top
stay as released. Release 1.0's RTL, testbench and layout scripts are not
changed, so ``make`` still rebuilds its databases. The RTL and testbench change
is kept as patches in ``eco/``, and the build applies them to a copy.

RTL change:

- ``align_controller`` keeps a second register behind each link's registered
  fault copy and brings out each link's rise, the copy ANDed with the
  inverted second register.
- ``core_registers`` holds FAULT_LINKS (16 flops), IRQ_STATUS bit 4 and
  IRQ_ENABLE bit 4, decodes word 0x11 for reads and clearing writes, and
  includes bit 4 in the OR that drives ``irq_core``.
- ``ahb_slave`` maps 0x0044 as a core register. The decode's upper bound moves
  from 0x40 to 0x44.

The layout stage works on release 1.0's final top database and changes no
existing cell. Each changed function is built so that the released logic
stays in place and the new term is added at the input of the register that
it changes:

- Every new decode of words 0x11, 0x0E and 0x0F is ANDed with ``pending`` and
  ``address[8]`` low, the released condition of a local access, and a clear or
  write also with ``write``. Partition registers share these word numbers,
  and ``read_data`` holds its value through its D pin between accesses.
- A read of word 0x11 gave 0 in release 1.0, so each bit of ``read_data`` gets
  its new value ORed in at its D pin, selected by that decode (and by the
  decodes of words 0x0E and 0x0F for bit 4).
- A rise is taken from the controller's copy and the new register behind it,
  both flops of the top. The copy's own D pin would be quicker by a cycle, but
  the partitions' ``link_status`` reaches it over long wires, and a first
  layout that took the rise from there missed setup by 132 ps.
- ``irq_core`` gets IRQ_STATUS bit 4 AND IRQ_ENABLE bit 4 ORed in, under the
  core reset.
- In the AHB slave, an address phase to 0x0044 with a 32-bit size went to the
  ERROR state. The new term steers the state register to the first core state
  and keeps ``hresp`` low in exactly that case, and only while the core is out
  of reset. Every other address keeps the released decode.
- The new flops are scan flops clocked from the nearest leaf of the ``clk_core``
  tree and inserted into the nearest ``clk_core`` chain.
- Each new cell is placed at the mean of the cells that it connects to, and
  only fill is taken out to make room.

The reset inputs of the new cells are joined after placement, each to the
nearest copy of its synchronized reset, so that the reset trees gain no long
wire.

Estimate of the cells that the stage adds, made from its gate-level design
before the stage was first run, and brought up to date when the rise moved
behind a register:

.. list-table::
   :header-rows: 1

   * - Function
     - Flops
     - Gates
   * - FAULT_LINKS and the registers behind the copies, per bit two
       inverters, hold, rise, LINK_FAULT term and next state (16 bits)
     - 32
     - 96
   * - LINK_FAULT set, an OR of 16
     -
     - 5
   * - IRQ_STATUS bit 4, IRQ_ENABLE bit 4 and ``irq_core``
     - 2
     - 7
   * - Decode of words 0x11, 0x0E and 0x0F for reads and writes
     -
     - 14
   * - Read data, bits 15:0 and the two more terms of bit 4
     -
     - 19
   * - AHB decode of 0x0044, state and ``hresp``
     -
     - 18
   * - Hold buffers on the new scan links and repair buffers
     -
     - 20
   * - Total
     - 34
     - 179

So about 215 cells are added and none removed. About 215 new nets are routed,
and about 120 existing nets are routed again, because they gain a load or a
driver: the held address, ``pending``, ``write`` and write data, the copies'
QN nets, copies of the core and hclk resets, the AHB address and control
inputs, the slave's state, the changed D pins, the clock leaves, the scan
enable and the scan link that the new flops join. The ECO's sign-off
configuration holds these as goals: at most 250 cells added, none removed
and at most 400 nets rerouted.

Speed grade 1.2 GHz
-------------------

The speed grade is release 1.2's function (release 1.0's RTL with ECO 1's
patch) laid out again from synthesis to GDS at both levels, with every clock
that is locked to the crossing rate 30/28 faster. It serves a crossing clock
of up to 42.94 MHz, or keeps 7% margin at 40.079 MHz. Modules, instances,
ports, modes and SDC clock names are the released ones, and the sign-off
configurations are ``link_partition_1g2`` and ``guillemot_cti_1g2``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Released
     - Grade
   * - ``clk_core``
     - 0.891 ns, setup uncertainty 26.8 ps
     - 0.8316 ns (1,202.5 MHz), 25.0 ps
   * - ``rx_clk``
     - 2.495 ns, 74.9 ps
     - 2.3287 ns (429.4 MHz), 69.9 ps
   * - ``hclk``
     - 4.0 ns
     - 4.0 ns
   * - test clock (shift)
     - 5.0 ns
     - 5.0 ns

Hold uncertainty stays 8 ps, and the core-to-rx ratio stays 28:10. Interface
budgets stay in nanoseconds, so the internal side of each port shrinks with
the core period:

- ``rx_data`` keeps 1.0 ns maximum and 0.15 ns minimum, but is timed from
  ``rx_clk`` at the partition's pin, since the PHY launches the data with its
  clock. The ``rx_clk`` tree's insertion then counts for setup and against
  hold at the falling-edge capture flops. Shift mode keeps the released
  reference.
- ``ring_ready`` arrives at 0.432 ns, because the cluster finder keeps its
  0.4 ns. Its side of the path shrinks from 0.491 ns.
- The ring outputs keep 0.4 ns and the neighbour's 30 ps of hold, the AHB
  ports 2.2 and 2.0 ns, ``crossing_zero`` 0.36 and 0.05 ns.
- Crossings, resets and the test pins are bounded to one core period,
  0.8316 ns. The layout bounds ``core_rst_n`` 150 ps tighter, as released.
- The partition's ports toward the top keep 0.32 ns for inputs and 0.25 ns for
  outputs, because the top's share of those paths is cells and wire, which the
  faster clock does not shorten. The partition keeps 487 ps from an input pin
  to its register and 557 ps from its clock to an output pin.

The macros' power scales with the clock, to 2.15 mW a bank and 1.08 mW a
deskew buffer. Cycle targets stay at 168 cycles an event, 112 for readout and
24 for latency.

Skew is the one requirement in absolute time that the testbench counts in
blocks. 120 ns is 51.5 rx blocks at the grade. The grade's testbench patch
(``eco/grade_1g2_tb.patch``) widens the released skew run and changes nothing
else: the earliest and latest links share a quad, send with no bit offset and
stand 52 blocks apart (121.1 ns), and the run prints the skew that it built.
The skip threshold is 56 words (``SKIP_WORDS`` in ``align_controller``).

The grade drops into the same chip. The partition's outline (60.588 x
119.880 um), its pins, macro places and power grid, the top's outline,
partition places, channels, layer ranges, macro places and bump array are the
released ones. The grade's layout settings include the released ones and
set only what differs.

Two settings differ from the released layout. Every pin of both levels is
fixed at its place in release 1.0, because the released pin placement
follows the netlist and would move pins by a few tracks. The step writer's
input registers, which capture the partitions' ``word_data`` after about
450 um of the top, are clocked about 45 ps later than the rest of the
``clk_core`` tree by two buffers under their clock gate, because the paths
out of them had 95.7 ps to spare and the paths into them missed by 14.2 ps.

Spare base and ECO 2
--------------------

The spare base is release 1.2's function laid out again from synthesis to GDS
at the released clocks, under ``link_partition_spare`` and
``guillemot_cti_spare``, so that later fixes can be made in metal alone. The
outlines, pin places, partition places, channels, macro places, grids and
bump array are the released ones, and pins are fixed at their release 1.0
places as at the grade. ``rx_data`` is timed from ``rx_clk`` at the pin, as
at the grade. Three things differ from release 1.2.

The top's RTL carries the alignment time-out of section Realignment, as the
patch ``eco/realign_rtl.patch`` applied after ECO 1's, and the realign run of
the testbench gains a short-orbit case (``eco/realign_tb.patch``). The
partition's RTL is unchanged.

Spare cells stand at both levels in clusters of one mix:

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
   * - INVx2, BUFx2
     - 2 each
   * - NAND2x1, NOR2x1, OR2x2
     - 2 each
   * - AND2x2, XOR2x1
     - 3 each
   * - AOI21x1
     - 1
   * - OAI21x1
     - 4
   * - SDFHx1 (partition: 4 and one SDFLx1)
     - 5
   * - TIELOx1, which ties every input but the clock
     - 1

All are LVT, the threshold of the design's flops. A cluster builds a four-bit
counter with its reset, small logic or a delay. The clusters stand on a grid
over the standard-cell area (2 by 5 in the partition, 3 by 9 at the top), each
grid point where registers are nearest to it, moved clear of macros and
blockages. At the top, points where registers are sparse are dropped while
every register keeps a cluster within 45 um. That gives 10 clusters (260
cells) in each partition and 13 (338 cells) at the top, about 1.3% and 1.5%
of the standard cells. Every register is within 30 um (partition) or 50 um
(top) of a cluster. The clusters are placed after global placement and scan
stitching. Gates and ties are dont_touch. Flops are left free and keep their
scan pins tied, so they stay out of the chains, and each hangs on the tree of
the registers around it: ``rx_clk`` in a partition's receiver and write
side, ``hclk`` beside the AHB slave and ``clk_core`` elsewhere. They count in
that tree's skew, and the utilization, channel, hold-buffer and SLVT figures
count the spares.

The partition's port budgets toward the top are taken from the top. The
released 320 ps (inputs) and 250 ps (outputs) assumed 190 ps of top wire.
The base's first top measured the top's share of each group of clk_core
ports, flat at SS in sign-off's parasitics, at 572 to 636 ps, so the
partition is laid out to budgets of 630 to 670 ps (its constraints give the
table), and the final top's shares are checked against them as an own check,
with the 15 ps that sign-off's extraction read over the flow's on those
paths. The partition also bounds ``core_rst_n`` to 540 ps in its layout, so
that the test-mode reset path keeps the top's bound.

ECO 2 is a functional fix made in metal alone on the base's final top, under
``guillemot_cti_eco2``. It closes the short core reset weakness of release
1.0. The core register file holds its request edge detector at "already
seen" for 15 core cycles after every core reset, by a four-bit counter
(``reset_hold``) that counts from 0 to 15 and stops, qualified by functional
mode:

- A request raised by the slave just before it sees CORE_IN_RESET reaches
  the detector by the 9th core cycle after the release, at 250 MHz hclk and
  1,122 MHz clk_core. It is dropped, so the access ends with ERROR and is not
  performed.
- The first access that the slave can start after CORE_IN_RESET falls
  reaches the detector at the 22nd cycle at the earliest, after the hold,
  and is performed as before. A longer hold would leave that access without
  an answer.
- The margin is 6 cycles at each end. The latest dropped request is at
  ceil(2 x hclk period / clk_core period) and the earliest new one at
  floor(5 x hclk period / clk_core period), so the 15-cycle hold serves
  clk_core from 850 MHz to 1.75 GHz at hclk 250 MHz, with one cycle allowed
  for a late synchronizer at each end.
- With ``test_mode`` high the reset synchronizers and the catch are
  bypassed, a short pulse can reset the core without raising CORE_IN_RESET,
  and a hold would drop the next request and hang the bus. The hold is off
  in test mode, where the register file behaves as released. The claim holds
  in functional mode.

The fix is ``eco/eco2_rtl.patch``, applied after ECO 1's patch, and the
testbench change ``eco/eco2_tb.patch`` extends the resets run and adds the
reset window sweep (``tb/reset_window_tb.sv``). The layout builds the
counter from one cluster's four flops, three XOR2, three AND2, an inverter
and four OAI21, and the hold from a NOR2 and an OR2 of the cluster beside the
register file, by changing wires and vias alone.

Known weaknesses
----------------

These were found by the models, the testbench or by reasoning, and are not
closed.

- In test mode the reset synchronizers are bypassed, and a core reset shorter
  than one rx period can fall between two rx edges and leave the realignment
  handshake waiting. Functional mode is not affected, because the core-reset
  flag holds for at least two rx cycles. No testbench run makes such a pulse.
- The message model checks the data path with one partition only; two
  partitions are checked by the handshake run without words. A word of one
  link paired with a word of another link from a different event is covered
  by the testbench's mixed-event checks, not by the model.
- A core reset shorter than two hclk cycles can end before CORE_IN_RESET
  rises. A core register access already under way is then performed after
  the reset and still ends with ERROR, so software cannot tell whether a
  write took effect. Releases 1.0 to 1.3 and the spare base behave so for
  every core register. ECO 2 alone closes it in functional mode (section
  Spare base and ECO 2), and the extended resets run fails on the base and
  passes on ECO 2.
- In test mode the reset synchronizers are bypassed, and a core pulse of up
  to about 3 ns can reset the core while a register write's request is high
  without CORE_IN_RESET ever rising. The core then takes the request as
  already seen and never acknowledges it, and the bus hangs with
  ``hreadyout`` low. A pulse over an hclk edge can also end a write with
  ERROR after it was performed. Every release behaves so, and ECO 2 keeps it,
  since its hold is off in test mode. It was found by the reset window
  sweeps, and the project's sweep makes test-mode accesses only after the
  pulse has ended.
- An access that the core performs in its last cycles before a core reset
  can end with ERROR, because the reset clears the acknowledge before the
  hclk side sees it. The reset then clears every register that such a write
  can reach, so software reads the reset values as if the access had not
  been performed.
- ECO 1's unit testbench of the register file fails on ECO 2's RTL at its
  first access, which comes 8 core cycles after the reset, inside the hold,
  and leaves the new ``test_mode`` input unconnected. Through the block's
  ports no request can reach the register file before the 22nd cycle. The
  unit testbench runs for ECO 1 only.
- A 3-link partition (``LINKS_PER_PARTITION`` = 3) is not built; the gearbox
  that it needs does not exist, and only 4 is supported.
- Releases 1.0 to 1.3 retry a failed alignment only when the aligned links
  overflow, so the links arm again a fixed time (about 199 ns) after the
  marker of the links that aligned. Where the orbit less the skew is shorter
  than that, as at ORBIT_LENGTH 12 with two groups of links more than about
  100 ns apart, the other links' next marker always passes before they arm,
  and the controller realigns once an orbit for ever. Release 1.4 (the spare
  base and ECO 2) has the alignment time-out of section Realignment instead,
  and the realign run's short-orbit case fails on the RTL without it.
- The skew run shows a failed first alignment on some seeds (3 among them): a
  link that has not locked by the first marker misses it, and the controller
  realigns and recovers, at the time-out in release 1.4 and once the earliest
  link's buffer has filled to 64 words in earlier releases. The released
  47-block run does the same on those seeds. A probe
  inside the design found it. The testbench checks only that the first event
  delivered is a marker event, so it does not count the lost alignment.
- In shift mode the reset bypass carries ``core_rst_n`` from the top's port
  into partition 0 and on to its read masks, a path that sign-off does not see
  because it times the partitions by their views. Left at the 891 ps bound,
  the layout met it flat by only 0.6 ps (run ``release_signoff``). The layout
  now bounds that port 150 ps tighter, and the flat check meets the bound by
  90.7 ps at SS (run ``top_closure``); the margin rests on the layout's own
  constraint, not on sign-off.
- Flat hold at FF is +5.5 ps over the 8 ps uncertainty on a clk_core path of
  the top (run ``top_closure``), under the 10 ps that the repairs aim at,
  because detailed routing took back part of the repaired margin. The ECO
  stage repairs hold only where it misses.
- Sign-off feeds each partition's power into the middle of its M5 supply
  pins, which is harsher on the top's grid than the partition's real current,
  spread along those pins. The top's grid over the partitions is sized for
  that model; no analysis of the spread current has been made.
- The static ``test_mode`` pin missed its 891 ps bound into partition 3 by
  65 ps in the layout's own constraints at placement (run
  ``top_place_ten_chains``). The routed top meets it by 59.3 ps at SS (run
  ``top_route``), with no margin set aside for it; sign-off holds the pin by
  case analysis and does not time it.
