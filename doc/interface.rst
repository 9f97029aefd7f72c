Guillemot-CTI interface
=======================

This note gives everything that can be seen at the pins of ``guillemot_cti`` and
of its hardened partition ``link_partition``: the ports, the link block format,
the ring read port, the register map reached over AHB-Lite, and what each port
does around a reset. It is complete enough to write a testbench from. Where two
requests can meet on one address or resource, the outcome is stated, or the
order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``clk_core``
     - 0.891 ns (1,122.2 MHz, 28 x 40.079 MHz)
     - top datapath, banks, registers, read side of the deskew buffers
   * - ``rx_clk_0`` .. ``rx_clk_3``
     - 2.495 ns (400.8 MHz, 10 x 40.079 MHz)
     - one per PHY quad, phase unknown
   * - ``hclk``
     - 4.0 ns
     - AHB-Lite slave only
   * - ``core_rst_n``, ``rx_rst_n_0`` .. ``rx_rst_n_3``, ``hresetn``
     - asynchronous, active low
     - one for each clock domain

In the system the recovered clocks and ``clk_core`` derive from the 40.079 MHz
crossing clock, so a link block lasts exactly 2.8 core cycles and an event of 60
blocks lasts exactly 168 core cycles. The design does not depend on that ratio:
a frequency offset shows up as a deskew overflow and a realignment.

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain. A reset ends for the logic at the second rising
edge of its clock after the port rises, and the port then works from the next
cycle on. Every clock must run for at least two cycles after its reset port
rises. ``rx_clk_N`` may stop only while ``rx_rst_n_N`` is low, and ``rx_rst_n_N``
rises only after the clock has run again for at least two cycles. With
``test_mode`` high the synchronizers pass the port straight through.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_data_N``
     - in
     - 264
     - ``rx_clk_N``
     - four links of quad N, link l in bits 66l+65 to 66l, bit 66l received first
   * - ``ring_valid``
     - out
     - 1
     - ``clk_core``
     - a beat is offered
   * - ``ring_ready``
     - in
     - 1
     - ``clk_core``
     - the cluster finder takes the beat
   * - ``ring_data``
     - out
     - 512
     - ``clk_core``
     - half a ring, sector 8h+j in bits 64j+63 to 64j
   * - ``ring_step``
     - out
     - 6
     - ``clk_core``
     - eta step of the beat, 0 to 55
   * - ``ring_half``
     - out
     - 1
     - ``clk_core``
     - 0 for sectors 0 to 7, 1 for sectors 8 to 15
   * - ``ring_last``
     - out
     - 1
     - ``clk_core``
     - high on step 55, half 1
   * - ``ring_crossing``
     - out
     - 12
     - ``clk_core``
     - crossing number of the event
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level, high while any enabled interrupt status bit is set
   * - ``crossing_zero``
     - in
     - 1
     - ``clk_core``
     - one-cycle strobe at crossing 0 of the orbit
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test clock
     - held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 60
     - test clock
     - bits 10p+9 to 10p are the chains of partition p, bits 59 to 40 the top's own

Partition ports
---------------

``link_partition`` is instantiated four times as ``u_partition_0`` to
``u_partition_3``. Partition p serves global links 4p to 4p+3. Every output is
driven from a register, and every ``clk_core`` input is captured in a register at
the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``
     - in
     - 1, 1, 264
     - ``rx_clk``
     - PHY quad, as at the top
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock and raw core reset
   * - ``link_words``
     - out
     - 28
     - ``clk_core``
     - bits 7l+6 to 7l: words held in the deskew buffer of link l (0 to 64)
   * - ``link_status``
     - out
     - 128
     - ``clk_core``
     - 32 bits per link, see below
   * - ``read_issue``
     - in
     - 1
     - ``clk_core``
     - read one word from each of the four buffers
   * - ``word_valid``, ``word_data``
     - out
     - 1, 256
     - ``clk_core``
     - the words read, link l in bits 64l+63 to 64l
   * - ``realign_req``, ``realign_ack``
     - in, out
     - 1, 1
     - ``clk_core``
     - four-phase realignment handshake
   * - ``reg_req``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``
     - in
     -
     - ``clk_core``
     - register bus request (word address)
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     -
     - ``clk_core``
     - register bus response
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - test clock
     - scan

``link_status`` of link l, bits 32l+31 to 32l:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``marker_event``
     - event number of the orbit-marker header on which the link aligned
   * - 27:16
     - ``marker_crossing``
     - crossing number of that header
   * - 28
     - ``locked``
     - block lock
   * - 29
     - ``aligned``
     - the link aligned on a marker and is writing events
   * - 30
     - ``fault``
     - lock lost, event number mismatch or overflow since the last realignment
   * - 31
     - ``rx_reset``
     - the quad's rx reset, or the core reset, is asserted

``marker_event`` and ``marker_crossing`` are meaningful only while ``aligned`` is
high, and hold still while it is.

Partition timing at the port, in ``clk_core`` edges: ``read_issue`` captured at
edge n gives ``word_valid`` and ``word_data`` after edge n+2, and reduces
``link_words`` after edge n+2. ``word_data`` keeps the words of the last read
until the next one. ``reg_req`` captured at edge n gives ``reg_ack`` after edge
n+1, for one cycle, with ``reg_rdata`` read from the registers as they stood
after edge n. Requests are at most one in two cycles. ``reg_addr`` is the word
address within the partition's 256 bytes of the register map, so PART_CONTROL is
word 0, PART_STATUS word 1, and LINK_STATUS to LINK_EVENTS of link l are words
4+4l to 7+4l.

A ``read_issue`` captured at edge n reads one word from every buffer only if each
link shows at least one word in ``link_words`` after edge n, not counting the
word taken by an answered ``read_issue`` of edge n-1. Otherwise ``word_valid``
stays low after edge n+2 and nothing advances. An empty buffer is never read,
and the buffers that hold words keep them for the next read. The top counts such
a step as lost. ``word_valid`` also stays low in the cases below.

.. list-table::
   :header-rows: 1

   * - Case
     - ``read_issue`` that gets no word
     - What the other ports show
   * - realignment
     - captured from the edge that captures ``realign_req`` high up to the edge
       before the one that captures it low
     - From the next edge on, ``link_words`` reads 0 and ``aligned`` is low
       until the links align again. Every word held is discarded.
   * - rx reset
     - captured at the second ``clk_core`` edge after ``rx_rst_n`` falls or
       later, until the next realignment (one captured at the first edge may
       be answered)
     - ``rx_reset`` is set and ``link_words`` reads 0 within three core cycles
       of the fall. ``link_words`` stays 0 until the links write again after
       the next realignment.
   * - core reset
     - captured at edge n, with the reset asserted before edge n+2
     - Every output but ``word_data`` is at its reset value from the first
       edge after the fall (``link_status`` 0x80000000 for each link, the
       others 0). A read cut by the reset can change ``word_data``.

Realignment handshake: the top raises ``realign_req`` and holds it. The partition
stops every write, clears both pointers of all four buffers, and raises
``realign_ack`` once the write sides have confirmed and the read side sees empty
pointers. The top drops ``realign_req`` only after all four acknowledgements are
high, and raises it again only after all four are low. Links arm for the next
orbit marker when they see ``realign_req`` fall.

The request may rise at any point of an event. The event in progress is then
cut, and the first word read after the links have aligned again is step 0 of
the marker event on every link.

If the quad's rx reset is asserted after ``realign_req`` rises and before
``realign_ack`` does, the write sides confirm again only after their reset
synchronizer has released and the request has passed their request
synchronizer anew. ``realign_ack`` therefore rises no earlier than the third
``clk_core`` edge after the fifth rising ``rx_clk`` edge that follows the rise
of ``rx_rst_n``.

``realign_req`` may stay high across a core reset. The partition then takes it
as a new request once the reset has ended. The core reset clears each write
side's request synchronizer from its asynchronous catch, so in functional mode
the write sides drop their confirms during the reset and the handshake
completes as usual, however short the reset.

Link format
-----------

A link carries 66-bit blocks, one per ``rx_clk`` cycle, at an unknown bit offset
within ``rx_data``. Within a block, bit 0 is received first. Bits 1:0 are the
sync header and bits 65:2 the payload P[63:0] (P[i] is block bit i+2).

.. list-table::
   :header-rows: 1

   * - Sync header
     - Bit 0
     - Bit 1
   * - data
     - 0
     - 1
   * - control
     - 1
     - 0

Any other header is invalid. The payload of every block is scrambled with the
self-synchronizing scrambler x^58 + x^39 + 1, in order of reception and
continuous across blocks; the sync headers are not scrambled. The descrambler
gives p(n) = s(n) xor s(n-39) xor s(n-58), where s is the received payload
bit stream.

Control blocks, after descrambling, carry their type in P[7:0]:

.. list-table::
   :header-rows: 1

   * - Type
     - Block
     - Fields
   * - 0x78
     - event header
     - event number P[23:8], crossing number P[35:24], orbit marker P[36]; other bits 0
   * - 0x87
     - event trailer
     - CRC-32 P[39:8]; other bits 0
   * - 0x1E
     - idle
     - all other bits 0

An event on one link is 60 blocks: the header, 56 data blocks (eta steps 0 to
55), the trailer and two idle blocks. Link 4p+l carries sector 4p+l. A data
block's payload is the sector word of its step, four 16-bit towers, tower t in
P[16t+15:16t]. Event numbers count up by one per event, modulo 2^16, and crossing
numbers by six, modulo the orbit length (the ORBIT_LENGTH register). The orbit
marker is set in the header of the first event of each orbit, whose crossing
number is the processor's phase (0 to 5).

The CRC-32 is the Ethernet CRC (polynomial 0x04C11DB7, reflected, preset to all
ones, final inversion) over the 448 bytes of the 56 payload words, byte b of word
k being P[8b+7:8b], bytes in increasing b and words in increasing k.

Receiver behaviour
------------------

- Block lock searches the 66 bit offsets. While unlocked, each invalid sync header
  moves the offset by one bit, and 64 valid headers in a row give lock. While
  locked, 16 invalid headers within one of the consecutive windows of 64
  headers counted from lock drop lock, count a slip and restart the search.
- A link that sees ``realign_req`` fall is armed, locked or not. An armed, locked link
  aligns on the first intact header (control sync, type 0x78) with the orbit
  marker set, recording its event and crossing numbers.
- An aligned link frames by count: a header every 60 blocks. It writes exactly the
  56 payload words that follow each header position, whatever their sync headers,
  and compares the trailer with its own CRC-32. A trailer that is not intact
  (control sync, type 0x87) counts as a CRC error. A damaged header (not control
  sync with type 0x78) is counted in HEADER_ERRORS and the event is still
  written. An intact header whose event number is not the previous one plus one
  sets ``fault`` (event number mismatch). So do loss of lock and a write into a
  full buffer (overflow). A faulted link stops writing until the next
  realignment.
- In PRBS mode (PART_CONTROL.PRBS_MODE) the links of the partition carry PRBS-31
  (x^31 + x^28 + 1) in the descrambled payload of every block, continuous across
  blocks. The checker predicts each bit from the bits received 28 and 31 bits
  before it, and counts each block with a wrong bit or a non-data sync header in
  PRBS_ERRORS. Nothing is written and the links do not align. The far end sends
  PRBS-31 only while PRBS_MODE is set.

Alignment and slots
-------------------

After the core reset, on ``CONTROL.FORCE_REALIGN``, when ``CONTROL.ENABLE`` is
set again (CONTROL row), on any link ``fault``, on any ``rx_reset`` and on a
lost step, the alignment controller realigns all 16 links through the handshake
above. A realignment drops every event that holds a slot and is not yet
readable, and DROP_COUNT counts each: the event in progress, and from the issue
of its step 55 until it is readable also the next event, which has then claimed
the other slot. An event that waits for a free slot holds none and is not
counted. Once every link reports ``aligned`` with the same ``marker_event``, it
issues steps, one per cycle at most, each when every link holds a word that no
issued step has claimed. If the marker event numbers differ, it realigns again.
In release 1.4 it also realigns again when some link has aligned and not every
link has 156 core cycles later. Earlier releases wait until the aligned links
overflow and fault.

The bank array holds two events (slots). An event is written only into a free
slot. While the next event has no free slot, the controller waits. If no slot is
free when the fullest buffer holds 56 words (a whole event), it skips the event: its 56 steps are
issued and discarded, and SKIP_COUNT counts it. An event becomes readable once
the data of its step 55 has returned from all four partitions. Events are read
out in the order in which they arrived. An event that lost any step is dropped,
counted in DROP_COUNT, and never appears at the ring port.

The crossing number of each event is the marker's crossing number plus six for
each event issued or skipped since, modulo ORBIT_LENGTH. The local crossing
counter (restarted by ``crossing_zero``, 28 core cycles a crossing) is only
recorded for checking.

Ring read port
--------------

A readable event is sent as 112 beats: step 0 half 0, step 0 half 1, step 1 half
0, and so on to step 55 half 1 (``ring_last``). Beat (e, h) carries sector 8h+j of
step e in ``ring_data[64j+63:64j]``. A beat moves in a cycle in which
``ring_valid`` and ``ring_ready`` are both high. Once ``ring_valid`` is high, it
and every ``ring_*`` output hold until the beat moves. With ``ring_ready`` held
high, the 112 beats of an event leave in 112 consecutive cycles. ``ring_ready``
may be held low for any time. Back-pressure never costs alignment: events that
find no free slot are skipped, and ``ring_crossing`` shows the gap.

Latency: from the falling ``rx_clk`` edge at which the capture register takes
the last bit of step 55's block on the latest link to the first ``ring_valid``
of that event, with ``ring_ready`` high and a slot free, at most 24 core cycles.
It is 20.0 to 21.0 core cycles when no link is at bit offset 0. A receiver takes
a block that starts at bit 0 of a port word one ``rx_clk`` cycle after it
captures that word, so links at bit offset 0 can add up to 2.8 cycles, to at
most 23.8.

AHB-Lite slave
--------------

The slave follows the AHB-Lite address and data phases (DMA Controller: from
AMBA-AHB to Transfer Control Descriptors, section 2.1). A transfer starts in an
address phase with ``hsel``, ``hready`` and ``htrans[1]`` high. Only 32-bit
transfers (``hsize`` = 2) to word-aligned addresses are supported.

- Every transfer has at least one wait state. Registers of the hclk domain
  complete in the second data-phase cycle. Core registers complete within 12
  data-phase cycles.
- An ERROR response is two cycles: ``hresp`` high with ``hreadyout`` low, then both
  high. It is given for an unmapped address, a size other than 32 bits, an
  unaligned address, and a core register access while the core is in reset.
- ``hwdata`` is taken in the first data-phase cycle. Writes to read-only
  registers are ignored with an OKAY response.
- Transfers are performed one at a time in the order of their address phases.

While ``core_rst_n`` is low, the BRIDGE_STATUS.CORE_IN_RESET bit rises within
three hclk cycles, and stays high until four hclk cycles after ``core_rst_n``
rises. A core register access that is waiting when the bit rises, or starts
while it is high, ends with ERROR and is never performed, even after the reset.
An access that the core performed before its reset ends with OKAY if its
acknowledgement reaches the slave before the bit rises. While ``hresetn`` is
low, ``hreadyout`` is high, ``hresp`` low and ``irq`` low. ``irq`` follows the
enabled status again within three hclk cycles after the reset ends. An access
that was in flight in the core when ``hresetn`` fell is completed there and its
result discarded.

A core reset shorter than two hclk cycles can end before CORE_IN_RESET has
risen. An access whose request was already under way is then performed by the
core after the reset and still ends with ERROR, because the slave sees
CORE_IN_RESET before the acknowledgement. Software that sees ERROR from a core
register while the core was being reset cannot tell whether the access took
effect, and reads the register again.

Register map
------------

Byte addresses. RW registers reset to the value given. RO counters count modulo
2^16 or 2^32 and are never cleared except by reset. Bits outside the listed
fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO (hclk)
     - 0x47435449
     -
   * - 0x0004
     - BRIDGE_STATUS
     - RO (hclk)
     - 0
     - bit 0 CORE_IN_RESET
   * - 0x0010
     - CONTROL
     - RW
     - 0x1
     - bit 0 ENABLE (the controller aligns and issues), bit 4 FORCE_REALIGN (write 1, reads 0). Clearing ENABLE drops the event in progress, counted in DROP_COUNT, and stops the controller. Setting it again starts a realignment.
   * - 0x0014
     - ORBIT_LENGTH
     - RW
     - 3564
     - bits 11:0, crossings per orbit, a multiple of 6 and at least 12
   * - 0x0018
     - STATUS
     - RO
     - 0
     - bit 0 RUNNING, bit 1 REALIGNING (high from the start of a realignment until every link has aligned and the controller runs), bits 31:16 aligned flag of each link
   * - 0x001C
     - SCRATCH
     - RW
     - 0
     - bits 31:0
   * - 0x0020
     - EVENT_COUNT
     - RO
     - 0
     - events made readable, 32 bits
   * - 0x0024
     - SKIP_COUNT
     - RO
     - 0
     - events skipped, 32 bits
   * - 0x0028
     - DROP_COUNT
     - RO
     - 0
     - events dropped, 32 bits
   * - 0x002C
     - REALIGN_COUNT
     - RO
     - 0
     - realignments started, 32 bits
   * - 0x0030
     - CROSSING
     - RO
     - 0
     - bits 11:0 local crossing counter
   * - 0x0034
     - ALIGN_INFO
     - RO
     - 0
     - bits 11:0 marker crossing number of the last alignment, bits 27:16 local crossing counter at that moment
   * - 0x0038
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 ALIGNED, bit 1 REALIGN, bit 2 SKIP, bit 3 DROP, bit 4 LINK_FAULT (release 1.1). ALIGNED is set when the links have aligned and the controller runs. REALIGN, SKIP and DROP are set at each count of REALIGN_COUNT, SKIP_COUNT and DROP_COUNT, the realignment that follows every core reset included. A bit that its event sets at the edge of a clearing write reads 1, as LINK_FAULT does.
   * - 0x003C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4:0, as IRQ_STATUS (bits 3:0 in release 1.0)
   * - 0x0040
     - MARKER_EVENT
     - RO
     - 0
     - bits 15:0 event number of the last marker event aligned on
   * - 0x0044
     - FAULT_LINKS
     - RW1C
     - 0
     - bit g set when global link g faults, bits 15:0 (release 1.1; unmapped in release 1.0)
   * - 0x1000 + 0x100p
     - PART_CONTROL
     - RW
     - 0
     - bit 0 PRBS_MODE for partition p
   * - 0x1004 + 0x100p
     - PART_STATUS
     - RO
     - 0
     - bit 0 RX_IN_RESET, bit 1 STALE, bits 7:4 locked, bits 11:8 aligned, bits 15:12 fault, one bit per link
   * - 0x1010 + 0x100p + 0x10l
     - LINK_STATUS
     - RO
     - 0
     - bit 0 LOCKED, bit 1 ALIGNED, bit 2 FAULT, bit 3 STALE, bit 4 OVERFLOW, bit 5 EVENT_MISMATCH, bit 6 LOCK_LOST
   * - 0x1014 + 0x100p + 0x10l
     - LINK_ERRORS
     - RO
     - 0
     - bits 15:0 CRC_ERRORS, bits 31:16 HEADER_ERRORS
   * - 0x1018 + 0x100p + 0x10l
     - LINK_PRBS
     - RO
     - 0
     - bits 15:0 PRBS_ERRORS, bits 31:16 SLIP_COUNT
   * - 0x101C + 0x100p + 0x10l
     - LINK_EVENTS
     - RO
     - 0
     - bits 15:0 events framed, bits 31:16 BLOCK_ERRORS (invalid sync headers while locked)

Link l of partition p (l = 0 to 3) is global link 4p+l, so link 5 has its
registers at 0x1120 to 0x112C. The link registers are core-side copies of
counters that run on ``rx_clk``. Each partition refreshes its copies of all four
links by a toggle handshake with its rx side, at the edges below, while the
quad is out of reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Request
     - the 16th ``clk_core`` edge after the core reset ends, then the 15th after
       each copy is taken
   * - Hold register loaded, with the counters as they stood before the edge
     - the third rising ``rx_clk`` edge after the request
   * - Copy taken
     - the fourth ``clk_core`` edge after that ``rx_clk`` edge

A refresh therefore comes every 16 core cycles plus the round trip, 24 to 27
core cycles at the nominal periods. A partition register read captured at the
edge that takes a copy, or later, returns that copy. A copy that has not been
refreshed for 256 core cycles (a read captured 256 or more edges after the edge
that took it), or whose quad is in reset, reads with STALE set and its last
values. A read never waits on ``rx_clk``. The OVERFLOW, EVENT_MISMATCH and
LOCK_LOST bits are sticky until the next realignment. They give the causes seen
at the edge that set FAULT. A later cause sets nothing. A write to SCRATCH and a
read of it meet only in order: the bus performs one transfer at a time.

Link fault record
-----------------

Release 1.1 adds the FAULT_LINKS register and the LINK_FAULT interrupt, so that
software can tell which link faulted after the realignment has already cleared
its FAULT flag. Release 1.0 answers 0x0044 with ERROR as an unmapped address,
reads IRQ_STATUS bit 4 and IRQ_ENABLE bit 4 as 0, and ignores writes to them.

The alignment controller keeps a registered copy of each link's FAULT flag, as
the partition shows it in ``link_status``. The copy is loaded at every
``clk_core`` edge and held at 0 while the core is in reset. It rises 4 or 5
``clk_core`` edges after the ``rx_clk`` edge that sets the receiver's fault
(5 when that edge falls in the capture window of the first synchronizer
stage; either count is correct), and falls the same way after a realignment
clears the receiver's fault. A second register follows the copy one cycle
behind. Below, a rise of link g at edge n means that, before edge n, the copy
of link g is 1 and the second register 0: the copy rose at the edge before.
A FAULT_LINKS bit is so set 5 or 6 ``clk_core`` edges after the ``rx_clk``
edge that sets the receiver's fault.

The core performs a register access at one ``clk_core`` edge, the perform edge:
the 4th after the ``hclk`` edge at which the slave raises its request (the 5th
when the two edges nearly coincide), which is the end of the first data-phase
cycle once the previous acknowledgement has been seen low. Only an access to
the core's own registers (byte addresses 0x0010 to 0x0044) acts on them. A
partition register whose word address within its partition's 256 bytes is
also 0x11, 0x0E or 0x0F (0x1044, 0x1038 and 0x103C + 0x100p) never touches
FAULT_LINKS or IRQ_STATUS. A clearing write at edge n is a write to
FAULT_LINKS performed at edge n, and it clears the bits whose ``hwdata`` bit
is 1.

FAULT_LINKS bit g after edge n:

.. list-table::
   :header-rows: 1

   * - Case at edge n
     - Bit g after edge n
   * - core in reset
     - 0
   * - rise of link g, with or without a clearing write of bit g
     - 1
   * - clearing write of bit g, no rise of link g
     - 0
   * - otherwise
     - unchanged

IRQ_STATUS.LINK_FAULT (bit 4) after edge n, where a bit of FAULT_LINKS goes
from 0 to 1 at edge n if it is 0 before the edge, or is cleared at the edge,
and is 1 after it:

.. list-table::
   :header-rows: 1

   * - Case at edge n
     - LINK_FAULT after edge n
   * - core in reset
     - 0
   * - some bit of FAULT_LINKS goes from 0 to 1
     - 1, even with a write of 1 to IRQ_STATUS bit 4 at the same edge
   * - no such bit, and a write of 1 to IRQ_STATUS bit 4
     - 0
   * - otherwise
     - unchanged

Several links rising at one edge set all their bits and LINK_FAULT once. A
rise of a link whose bit is already 1 and not being cleared changes neither
register. ``irq`` is high while any bit of IRQ_STATUS with its IRQ_ENABLE bit is
set, bit 4 included, with the same delay as the other bits: the core registers
the OR at the next ``clk_core`` edge, and the hclk side passes it through two
synchronizer flops and an output register.

A read of FAULT_LINKS performed at edge n returns the bits as they stood before
edge n, with bits 31:16 zero, and the value then holds until the slave has
taken it. Writes of 0 change nothing. Only a rise sets a bit, not a level: a
link that stays faulted sets its bit once, and a bit that software clears
stays 0 until the link's copy falls and rises again. The copy falls only
after a realignment has cleared the receiver's fault.

To miss no link, software handles LINK_FAULT in this order:

1. Write 0x10 to IRQ_STATUS.
2. Read FAULT_LINKS.
3. Write the value read back to FAULT_LINKS.

A link that first rises after step 1 either is in the value read, or rises
after step 3 and sets LINK_FAULT again. Reading FAULT_LINKS before clearing
LINK_FAULT can lose a link: a rise between the read and the IRQ_STATUS write
sets a bit that the interrupt no longer reports. The order above can give an
interrupt with no new bit set, when a link rises between steps 1 and 2.

Special cases:

- A fault flag already high when the core reset ends. The core reset clears
  neither the receiver's fault nor its cause; only a realignment or the
  quad's rx reset does. The partition's status synchronizer and the
  controller's copy are held at 0 in the reset, so a fault that is still high
  at the receiver makes the copy rise at the fourth ``clk_core`` edge after
  the reset ends for the logic, and sets its bit and LINK_FAULT at the fifth,
  as any rise. The
  realignment that follows every core reset then clears it.
- A fault while its quad's rx reset is asserted. The rx reset clears the
  receivers' fault flags at the next ``rx_clk`` edge, and the copies fall 4 or
  5 core edges later, so a fault that the receiver would set after the reset
  is asserted gives no rise. Two cases still set a bit. A fault set at the
  last ``rx_clk`` edge before the reset reaches the receiver sets its bit
  about five core edges later, while ``rx_reset`` is already shown. With ``rx_clk``
  stopped, a fault flag that was high holds its value, since the receiver's
  reset is synchronous. Every core reset then gives it a new rise after the
  reset, and no realignment can clear it until the quad's clock runs again.
- A bit that was set before an rx reset stays set: FAULT_LINKS is cleared
  only by a write or the core reset.
- Two or more links faulting at once, as after an overflow of the whole quad,
  set all their bits at one edge and LINK_FAULT once.
- CONTROL.ENABLE cleared while the controller runs stops the reads but not
  the writes, so every aligned link overflows and faults about 64 blocks later.
  FAULT_LINKS then reads 0xFFFF. Software that disables the controller masks
  IRQ_ENABLE bit 4 first and clears FAULT_LINKS after enabling it again.
- A read in the first cycle after the core reset. CORE_IN_RESET stays high
  for four hclk cycles after ``core_rst_n`` rises, so a core access whose
  address phase comes after CORE_IN_RESET has fallen is performed at least 18
  ``clk_core`` edges after the reset ends, after any rise of a fault held
  across the reset. It reads those bits set. After a core reset shorter than
  two hclk cycles, an access already under way can be performed and still end
  with ERROR (see the AHB-Lite slave). A clearing write of FAULT_LINKS can so
  take effect although the bus reports an error.
- A hclk reset alone changes neither FAULT_LINKS nor IRQ_STATUS, except
  through an access that was in flight when ``hresetn`` fell, which the core
  completes.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the ports do
   * - ``rx_rst_n_N``
     - the four receivers of quad N (lock, framing, counters) and both pointers of their buffers
     - ``link_words`` of those links reads 0 and ``rx_reset`` is set within three core cycles; the controller drops the event in progress (DROP_COUNT) and realigns all 16 links; the link registers read STALE; no word written after the reset, or read after the core has seen it, reaches the ring port
   * - ``core_rst_n``
     - every read and write pointer, the alignment controller, the slot state, the core counters and registers, the link registers' core-side copies and the ring read port; the link counters on ``rx_clk`` clear only with their quad's rx reset
     - ``ring_valid`` falls at the next ``clk_core`` edge; AHB core accesses end with ERROR; after release the links wait for the next orbit marker
   * - ``hresetn``
     - the AHB slave and its half of the register handshake
     - ``hreadyout`` high; an access in flight in the core completes there and is discarded

No port accepts a transfer while the logic behind it is in reset: ``rx_data`` is
ignored, ``read_issue`` and ``reg_req`` get no answer, ``ring_valid`` is low, and
the AHB slave takes no address phase until its reset has ended.

Test ports
----------

``test_mode`` high bypasses the reset synchronizers and makes clock gates follow
``scan_en``. ``scan_en`` high shifts the chains from ``scan_in`` to ``scan_out``,
one bit per test clock. Each chain lies in one clock tree and holds at most 500
flops. In a partition, bits 0 to 2 carry ``clk_core`` chains and bits 3 to 9
``rx_clk`` chains. At the top, bits 10p to 10p+9 are partition p's, bits 40 to
58 carry ``clk_core`` chains and bit 59 the ``hclk`` chain.
