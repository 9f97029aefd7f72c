ECO 1: link fault record
========================

ECO 1 adds FAULT_LINKS and the LINK_FAULT interrupt bit to release 1.0's
final top (specification, section "ECO 1: link fault record"). The layout
stage ``make eco1-top`` reads ``build/guillemot_cti/final/guillemot_cti.odb``
with its extracted parasitics at SS and FF, and writes its database, DEF,
netlist, SPEF and GDS to ``build/eco1/final/``. Every run below started from
the same released database (routed DEF sha256 0c4a3f45), at four threads.

Result
------

Run ``eco1_layout_next_to_loads`` (commit 9696c93), repeated with the same
DEF (sha256 669689db) by the rebuild in the main build:

.. code-block:: text

   ECO1 before slow: setup 32.5 ps, hold 30.5 ps
   ECO1 before fast: setup 210.8 ps, hold 5.5 ps
   ECO1: 193 cells built, 34 of them flops
   ECO1: 434 fill cells taken out
   ECO1: 97 ungated clk_core leaves
   ECO1: 34 flops inserted ahead of u_core_registers.u_event_count.value\[29\]$_SDFF_PP0_
   ECO1: eco1_core_reset joined to net15789, one of 28 copies, 2.2 um from the centre of its 19 pins
   ECO1 hold: u_core_registers.fault_links\[0\]$_SDFF_PP0_/SI padded with 1 buffers, 19.9 ps
   ECO1 routed slow: setup 32.5 ps, hold 27.3 ps
   ECO1 routed fast: setup 210.8 ps, hold 5.5 ps
   ECO1 repaired slow: setup 32.5 ps, hold 28.9 ps
   ECO1 repaired fast: setup 210.8 ps, hold 5.5 ps
   ECO1: 203 cells added, 0 removed, 0 moved, 307 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup at SS, worst (flow's extraction)
     - +32.5 ps
     - +32.5 ps
   * - Hold at SS and FF, worst (flow's extraction)
     - +30.5 ps, +5.5 ps
     - +28.9 ps, +5.5 ps
   * - Setup at SS and hold at FF, sign-off
     - +36.7 ps, +7.1 ps
     - +38.2 ps, +7.1 ps
   * - Flat func setup at SS, hold at FF; shift setup at SS
     - +27.9, +5.5, +90.7 ps
     - +27.2, +5.5, +90.7 ps
   * - Cells added, removed, moved (sign-off's count)
     - (estimate 213, 0, 0)
     - 203 (193 built, 10 hold buffers), 0, 0
   * - Nets with a new or changed pin, new nets
     - (estimate about 120 and 215)
     - 104 and 203
   * - Nets routed again (sign-off's count, goal 400)
     -
     - 660, of which 353 released nets that the router moved
   * - Placed cells, scan flops, hold buffers
     - 48,604, 22,358, 4,042 (4.77%)
     - 48,807, 22,392, 4,052 (4.76%)
   * - Power at SS, IR drop
     - 145.65 mW, 1.77%
     - 145.71 mW, 1.77%

The 34 new flops are 16 FAULT_LINKS bits, 16 registers one cycle behind the
controller's fault copies, and IRQ_STATUS and IRQ_ENABLE bit 4. They hang on
leaves of the free-running clk_core tree, at most three on a leaf, and sit
next to the register file, which reads them. Hold was padded on the global
routes first and then once more on the extracted routes: ten buffers on
scan links between neighbouring new flops, which have almost no wire between
them. Every new end meets the flow's 10 ps hold margin, and the worst hold at
FF is again the released +5.5 ps path, which the stage does not touch.
Detailed routing ended with 0 violations in both rounds.

Sign-off's frozen check keeps ports, pin shapes, pin order, outline, the
placement of every start cell and the clock tree (but for the 34 new sinks),
and its equivalence checks prove all 6,860 registers of the ECO's netlist
against the patched RTL's synthesis and against the patched RTL.

Nets routed again
-----------------

Sign-off counts every net whose wires differ from the start. 203 are new
and 104 released nets gained or lost a pin, about as the specification
estimated. The rest are released nets that the detailed router moved to make
way. The estimate left those out, and the goal of 400 that it set is
missed.

``scripts/eco_net_changes.py`` compares the start and final DEFs net by net
and shows where the moved nets lie (run ``release_1_1``, whose DEFs equal
those of ``eco1_layout_next_to_loads``). 346 of the 353 have a changed wire
within 2 um of a touched net's new wire, and 303 have their first change in
the 20 um tiles at x 60 to 80 um, y 240 to 280 um, the mouth of the channel
that carries the partitions' buses east. Thirteen released nets stand at the
head of the list, each near 96 to 322 of the moved nets: the outputs of the
controller's fault copies of links 7 to 15 and of the write-data registers
of bits 13 to 15, which lie in the channel at x 19 to 57 um and each gained
one pin on a new cell at x 93 to 99 um, next to the read data. Each such
branch runs about 40 um east through the channel's mouth, and the router
moved the buses' wires there to make room. Three layouts were tried:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets routed again
   * - Two routing rounds, cells at the mean of all cells they connect to
       (``eco1_layout_ungated``)
     - 899
   * - One routing round with hold padded on global routes, one scan-enable
       net and one reset copy for every new pin (``eco1_layout_one_round``)
     - 893
   * - New cells next to their loads, out of the channel
       (``eco1_layout_next_to_loads``)
     - 660
   * - The same, with every released net given first place in the router
       (``eco1_first_nets``, not kept)
     - 667

The item stands in ``signoff/pending``. Not tried: placing the record cells
of links 7 to 15 beside their sources in the channel. Each record bit must
still reach the read data, so at least nine branches would still cross the
mouth in place of thirteen. Holding the released wires fixed while only the
ECO's nets are routed, as special wires in a scratch session, is not built.

Trials that failed
------------------

- ``eco1_script_errors``: three runs stopped in the script before any edit.
  A proc of the stage shadowed the timer's own ``worst_slack``, register
  names in the database carry escaped brackets, and one bracket was
  misplaced.
- ``eco1_floating_taps``: 161 cells were added and routed with 0 violations,
  but the script took the handles of existing nets for names and created a
  new, undriven net for each, so every tap of released logic floated. Sign-off
  had not yet run on it. The own four-state reset check found it: 14 control
  outputs (``hresp``, ``irq`` and the partitions' handshakes) unknown after
  reset. The handle test was mended, and the stage now fails if any input of
  a new cell has no driver.
- ``eco1_layout_d_pin``: the rise was taken from the D pin of the
  controller's fault copy, so that a bit would be set at the same edge as the
  copy. Setup missed by 135.4 ps at SS: partition 0's ``link_status`` reaches
  that D pin through nine buffers, and five new gates followed. The reset
  pins were also all joined to one copy of the core reset near the register
  file, whose long wire missed the layout's 741 ps bound on ``core_rst_n`` by
  23 ps. Repair resized 683 cells and did not close. The RTL patch then moved
  the rise behind a second register, the specification and testbench took
  the one-edge shift, and the reset pins are now joined after placement,
  each to the nearest copy of its reset.
- ``eco1_hold_every_end``: setup met, and the new scan links missed hold.
  The timer's hold repair with the flow's 10 ps margin also padded every
  released end under 10 ps: 713 cells changed and 1,696 nets were routed
  again. Restricted to ends that miss, it changed 33 cells (run
  ``eco1_hold_misses``), but only through options of the router that
  OpenROAD does not have. The stage now pads the new ends itself, with
  OpenROAD's ``insert_buffer``.
- ``eco1_hold_negative_only``: padding only the new ends with negative slack
  left FAULT_LINKS bit 1's scan input at +1.7 ps at FF once routed, below the
  margin that the released repair aimed at. Every new end under the margin
  is now padded.
- The first layout after that named its buffers ``eco1_hold``, which the own
  hold-buffer check does not count as hold buffers; they now carry the flow's
  ``hold`` prefix.
- ``eco1_gated_leaf``: sign-off's equivalence check found four registers
  whose next state differed from the patched RTL's (``fault_last[0]``, ``[4]``,
  ``[5]`` and ``fault_links[3]``). The stage had taken every leaf whose root is
  the ``clk_core`` port, and these four flops had landed on leaves behind a
  bank clock gate. The stage now takes only leaves that buffers and inverters
  alone lead to from the port. That layout needed four hold buffers instead
  of 13.

Sign-off
--------

Run ``eco1_signoff_record`` (commit 9696c93, the ECO's whole sign-off with
``--record`` in the main build), and ``power``, ``ir`` and ``levels`` again
once the partition's run of the same GDS had passed:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 660 (at most 400)
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed

The first run failed ``levels`` too, because the main build had no partition
run of this GDS, and its power (77.76 mW) and IR drop (1.31%) then left the
partitions out. The clean-clone run of release 1.1 gives the whole run in
``runs/release_1_1.rst``.
