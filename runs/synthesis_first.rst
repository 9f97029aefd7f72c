First synthesis of both levels
==============================

Both levels were synthesized from the full RTL at the slow corner (SS) with
LVT, RVT and SLVT cells, LVT flops and the functional constraints. The
partition holds its four deskew buffers as macros. The top holds its 16 ring
banks as macros and the four partitions as black boxes. Cell counts below are
standard cells without macros, before scan swap, port buffers, the clock tree
and repair.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
     - Estimate
   * - ``link_partition``, 4 links
     - 16,239
     - 3,884
     - 2,430
     - 917
     - 20,000
   * - ``link_partition``, 3 links
     - 12,185
     - 2,943
     - 1,835
     - 688
     -
   * - ``guillemot_cti``, own cells
     - 21,803
     - 6,580
     - 3,607
     - 4,403
     - 16,000 (plan 18,000 to 20,000)
   * - ``guillemot_cti``, later RTL
     - 22,057
     - 6,749
     - 3,661
     - 4,403
     - 16,000 (plan 18,000 to 20,000)

About a quarter of the cells are single inverters. The kit's DFFHQN and SDFH
flops have only an inverted output, and registers keep their polarity so that
sign-off can pair them with the RTL, so most flops are followed by an INVx1.

SLVT cells are 7.5% of the partition and 0.3% of the top, well under 32%.
The top RTL was still changing, and a later build gave the
last row.

Links per partition
-------------------

The difference between the two partition builds gives 4,054 cells for each
link and 23 cells that do not scale with the link count. Nearly everything in
the partition is per link: the receiver, the buffer pointers, the status and
snapshot registers and the read port slices.

- 4 links: 16,239 cells, 3,761 under the estimate of 20,000.
- 3 links: 3 x 4,054 + 23 = 12,185 cells, plus the gearbox that three links
  need to rebuild four sector words a step. That gearbox is not in the RTL.
  Even at 1,500 cells the partition would end near 13,700, about 6,300 under
  the estimate.

``LINKS_PER_PARTITION`` stays at 4, which lands nearer 20,000 and keeps the
six-crossing event period. Layout adds port buffers, taps, the clock tree and
repair buffers, which took the placed partition to 20,762 cells.

Top
---

The top's own logic is 21,803 cells at the first build and 22,057 at the
second, 36% to 38% over the requirement's 16,000 and 9% to 10% over the plan's
upper bound of 20,000. Its cell area is 3,661 um2, and with the 16 banks the
top holds 8,064 um2 before the partitions. The count comes
mostly from the 6,580 register bits (step input, write rotator, bank write
and read capture registers, ring buffer) and their inverters. The floorplan
of the south-east quarter should be sized from this count, not from 16,000.

Timing at the slow corner
-------------------------

Synthesis meets every clock by its estimate of the layout, which leaves 5%
extra on paths between registers. It trades all remaining slack for area, so
the figures below show the logic depth, not the margin. A build for speed
would have had about 240 ps to spare in the partition and 320 ps at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Worst path
     - Logic (ps)
     - Allowed (ps)
   * - Partition
     - ``rx_clk``
     - ``g_link[1].u_receiver.write_data`` to ``u_crc.remainder[19]``
     - 2,263
     - 2,266
   * - Partition
     - ``clk_core``
     - ``u_core_reset.stage2`` to ``u_registers.age[8]``
     - 795
     - 806
   * - Top
     - ``clk_core``
     - ``u_ring_reader.data_valid`` to ``u_slot_control.state[1]``
     - 804
     - 806
   * - Top
     - ``clk_core``
     - ``u_align_controller.words[59]`` to ``u_align_controller.event_crossing[10]``
     - 801
     - 805
   * - Top
     - ``clk_core``
     - ``u_ring_reader.data_valid`` to ``u_ring_reader.read_step[1]``
     - 795
     - 805
   * - Top
     - ``ring_valid``
     - ``u_ring_buffer.read_pointer[0]`` to ``ring_valid``
     - 366
     - 371

Points for the RTL:

- The CRC-32 update takes 2.26 ns of the 2.5 ns link cycle, about 25 cells
  deep, most of them full adders used as three-input XORs. It is the only
  path that is deep by nature. Writing the 64-bit update as a flat XOR matrix
  of the previous remainder and the data, or splitting it over two cycles,
  would remove it from the critical list.
- The partition's worst ``clk_core`` path is the synchronous reset fan-out
  from ``u_core_reset.stage2`` into the core-side registers, and the
  ``rx_clk`` side has the same pattern. Layout buffers these trees, but a
  registered copy of the reset for each block would keep them short.
- At the top, the ring reader's ``data_valid`` feeds the slot state and the
  step counter through a long select, and the alignment controller's word
  counts feed the crossing number in one cycle. Both met, but they lead the
  list. In the first build the 32-bit event counters of ``u_core_registers``
  led it.

Timing with ideal clocks, no wires and no buffers on high-fanout nets, read
by OpenSTA on the netlists:

.. code-block:: text

   link_partition func   worst setup +157.9 ps (rx_data into the capture flops)
                         worst hold   -14.5 ps (reg_addr into u_registers.address_q,
                                               before the port buffer)
   guillemot_cti  func   worst setup -101.5 ps (u_ring_reader.bank_ren to
                                               u_slot_control.state[3], one INVx1
                                               driving 38 pins, later build)
                         worst hold   +13.3 ps

Reset bypass in functional mode
-------------------------------

OpenSTA on the partition netlist showed the raw reset ports reaching the
synchronous logic in functional mode, with ``test_mode`` held at 0:

.. code-block:: text

   == from rx_rst_n
   g_link[3].u_receiver.marker[10]$_SDFFE_PP0P_/D   874.85  712.70  162.14 (MET)
   endpoints reached: 886

The test bypass in ``reset_sync`` (``test_mode ? rst_n_in : stage2``) is built
as an OA222 that also holds the consensus term of the two data inputs. Case
analysis on ``test_mode`` cannot cut that term, so the reset port stays
connected to every register of its domain. The paths meet their 891 ps bound,
but the reset crossing rule of sign-off allows the raw reset to reach only
synchronizer chains in functional mode.

The partition was built once more from a copy of the RTL in which the bypass
is an instantiated INVx1 and AO22x1 of the kit, which synthesis keeps:

.. list-table::
   :header-rows: 1

   * - Bypass
     - Endpoints reached from ``rx_rst_n``
     - Endpoints reached from ``core_rst_n``
     - Cells
   * - ``?:`` in ``reset_sync.v``
     - 886
     - 776
     - 16,239
   * - instantiated AO22x1 and INVx1
     - 6
     - 6
     - 16,926

The fix belongs in ``rtl/common/reset_sync.v`` and is not applied yet. Why the
cell count rises by 4% with it was not looked into.

Equivalence
-----------

The partition netlist was proved equivalent to its RTL in 8 s, registers
free, with the four deskew buffers compared at their pins. Glitches on clocks
and resets and the crossings are not covered by that proof. The top was not
checked.

Constraints
-----------

Early sign-off runs on both netlists, each with both modes, passed the lock,
constraint coverage and exception checks. The SDC check failed on budgets
that the limits files do not list yet:

- the partition's ``clk_core`` ports (0 to 320 ps in, -40 to 250 ps out),
- the scan ports of both levels (0 to 300 ps in, -40 to 300 ps out),
- every functional port in ``shift``, where the limits give budgets for
  ``func`` only.

With ``[[timing.port]]`` entries for these budgets added to a scratch copy of
each level's configuration, both runs ended SIGNOFF PARTIAL with every check
passed. The entries belong in the level configurations, which are not written
yet for the partition.

At the top the crossing exceptions between ``rx_clk_N`` and ``clk_core``
matched no path yet, because the partitions have no Liberty view.

Not checked
-----------

- Scan insertion, port buffers and the clock tree are not in these netlists.
- Hold was read with ideal clocks and no port buffers only.
- The top was timed with the partitions as black boxes, so 1,564 endpoints
  fed by partition outputs had no constraint.
