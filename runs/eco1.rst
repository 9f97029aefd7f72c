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

Run ``eco1_held_route`` (main build, commit 28b9405; commit a9c2ebd, which
differs in comments and in where the router's own options stand, gave the
same DEF), the fourth layout: the touched nets routed with every other wire
held. Final DEF sha256 9e512a01.

.. code-block:: text

   ECO1 before slow: setup 32.5 ps, hold 30.5 ps
   ECO1 before fast: setup 210.8 ps, hold 5.5 ps
   ECO1: 193 cells built, 34 of them flops
   ECO1: 434 fill cells taken out
   ECO1: 97 ungated clk_core leaves
   ECO1: 34 flops inserted ahead of u_core_registers.u_event_count.value\[29\]$_SDFF_PP0_
   ECO1: eco1_core_reset joined to net15789, one of 28 copies, 2.2 um from the centre of its 19 pins
   ECO1 hold: u_core_registers.fault_links\[0\]$_SDFF_PP0_/SI padded with 1 buffers, 19.9 ps
   ECO1: 7 cells changed and legalized
   ECO1 room round 1: 23 new cells touched or shut in by held M2 wires
   ECO1 room round 5: 0 new cells touched or shut in by held M2 wires
   ECO1 held route: 304 nets to route; 52353 nets held as 561178 special boxes and 537532 vias; 197 held nets without wires
   ECO1 held route: 12 clock nets kept to M4-M7
   ECO1 held route: 35 violations after the first call
   ECO1 held route: 35 violations after the second call
   ECO1 held route: 19 held nets at the violations released, 0 violations left
   ECO1 held route 1: 323 nets routed, every other wire held
   ECO1 routed slow: setup 32.4 ps, hold 26.9 ps
   ECO1 routed fast: setup 210.7 ps, hold 5.5 ps
   ECO1 route check: 0 router violations, 0 antenna violations, 0 wiring faults
   ECO1 ends made or moved: 90, worst setup 45.9 ps, worst hold 10.9 ps
   ECO1: 200 cells added, 0 removed, 0 moved, 323 nets rerouted

The lines are those of the stage's log, with six more hold lines (one
buffer each, 18.9 to 22.0 ps) and the rounds between left out.

How the held route works
~~~~~~~~~~~~~~~~~~~~~~~~

The router moves the wires near a new route to make way, whatever their wire
type or dont_touch mark. So the stage (``flow/scripts/eco1.tcl``) builds and
places the new cells as before, pads hold on the global routes, takes the
wires off every touched net and writes the design as DEF. A scratch session
of the router (``flow/scripts/eco1_held_route.tcl``) reads that DEF and
turns every other net that has wires into a special net whose wires are
special wires, box by box and via by via; the router takes special wires as
fixed metal and routes no special net. It routes the touched nets on M2 to
M7, the clock nets on M4 to M7, cures antenna violations with metal bridges
only, and writes its DEF. The stage then reads each routed net's wires from
that DEF into its own database with OpenDB's wire encoder, path by path, and
the held nets' wires are never written there. A round trip of four nets
through the reader, on the ECO's earlier database, gave the same DEF byte
for byte.

Two things the scratch route cannot do were added:

- Room under the held wires. A new cell placed under held M2 wires can be
  touched by them (the flops have M2 pin and obstruction shapes) or have a
  pin that no free M2 track crosses. Before the route, the stage tests every
  new cell against the held M2 wires by track: no held M2 wire within
  80 nm of the cell's M2 shapes, and for its M1 pins a free track each, with
  pins closer than 60 nm on different tracks. A cell that fails is moved: the
  stretch of its row under the wires at fault is blocked, fill is taken out
  within 6 um and 6 rows, and the cell alone is legalized with every other
  cell locked. 23 new cells moved (12 flops, 11 gates) in five rounds; the
  blockages go before the route's wires are taken in.
- Release at the violations. After two calls of the router 35 violations
  were left, all where a touched net and a held one meet at the new cells by
  the read data. The scratch session then releases the held nets that the
  router's report names, 19 of them, and routes them again with the rest:
  0 violations. Their wires are taken into the ECO's database too, and they
  count among the nets routed again.

The extracted timing is then read as before: no end misses, no end that the
ECO made or moved is under the flow's 10 ps hold margin (worst +10.9 ps), so
the stage's second round of repair did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1, release 1.1 layout
     - ECO 1, held route
   * - Setup at SS, worst (flow's extraction)
     - +32.5 ps
     - +32.5 ps
     - +32.4 ps
   * - Hold at SS and FF, worst (flow's extraction)
     - +30.5 ps, +5.5 ps
     - +28.9 ps, +5.5 ps
     - +26.9 ps, +5.5 ps
   * - Ends the ECO made or moved (90), worst setup and hold
     -
     -
     - +45.9 ps, +10.9 ps
   * - Cells added, removed, moved (the stage's count)
     - (estimate 213, 0, 0)
     - 203 (193 built, 10 hold buffers), 0, 0
     - 200 (193 built, 7 hold buffers), 0, 0
   * - New nets, released nets with a new or changed pin
     - (estimate about 215 and 120)
     - 203 and 104
     - 200 and 104
   * - Released nets whose wires moved
     - (left out of the estimate)
     - 353
     - 19, released at the router's violations
   * - Nets routed again (goal at most 400)
     -
     - 660
     - 323
   * - Router violations, antenna violations, wiring faults
     -
     - 0, 0, not counted
     - 0, 0, 0

Sign-off's figures for the held route are those of the clean-clone run
``release_1_2_final`` (``runs/release_1_2.rst``).

Nets routed again
-----------------

Sign-off counts every net whose wires differ from the start.
``scripts/eco_net_changes.py`` compares the start and final DEFs net by net.
For the held route (run ``eco1_held_route``): 323 nets, of which 304 touched
(200 new, 104 released nets that gained or lost a pin) and 19 moved, each of
them one of the held nets that the scratch route released at its violations;
17 of the 19 have their first change in the 20 um tile at x 80, y 240 um.
Every other released net keeps its wires exactly.

The thirteen long branches
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout made 353 released nets move, 303 of them at the mouth of
the bus channel (x 60 to 80 um, y 240 to 280 um), where thirteen released
nets that each gained one pin on a new cell by the read data cross it: the
outputs of the controller's fault copies of links 6 to 15 and of the
write-data registers of bits 13 to 15 (release 1.1's record said links 7 to
15, a miscount; the thirteen nets are those named below). Their wire length
by layer, from ``scripts/eco_net_changes.py --layers`` on the start DEF, on
release 1.1's DEF (669689db) and on the held route's DEF (9e512a01), in
microns:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Start
     - Release 1.1 layout
     - Held route
   * - _06739_ (link_fault[6])
     - 124.4 (M4 23.1, M6 43.2, M7 51.7)
     - 47.4 (M2 17.7, M4 12.9, M6 10.0)
     - 65.5 (M2 11.2, M3 9.6, M4 19.8, M5 9.5, M6 12.0, M7 3.4)
   * - _06740_ (link_fault[7])
     - 1.9
     - 49.9 (M2 20.9, M4 5.8, M6 12.4, M7 7.2)
     - 49.3 (M2 6.8, M4 6.9, M5 8.2, M6 25.6)
   * - _06741_ (link_fault[8])
     - 3.4
     - 47.8 (M4 9.6, M6 23.8)
     - 48.0 (M2 10.7, M3 7.3, M4 20.7, M6 6.0)
   * - _06742_ (link_fault[9])
     - 0.1
     - 58.8 (M6 37.5, M7 14.0)
     - 63.8 (M4 21.9, M5 7.6, M6 22.2, M7 10.8)
   * - _06743_ (link_fault[10])
     - 6.7
     - 93.1 (M3 10.4, M6 70.4, M7 6.1)
     - 93.7 (M2 16.3, M4 16.1, M5 8.6, M6 44.0, M7 5.8)
   * - _06744_ (link_fault[11])
     - 3.3
     - 90.3 (M3 6.3, M6 67.7, M7 8.8)
     - 93.6 (M4 20.0, M5 9.9, M6 48.4, M7 10.8)
   * - _06745_ (link_fault[12])
     - 3.2
     - 88.3 (M2 23.7, M3 12.3, M4 38.6, M6 8.8)
     - 101.7 (M2 18.6, M4 30.2, M5 16.0, M6 22.4, M7 10.5)
   * - _06746_ (link_fault[13])
     - 0.1
     - 83.8 (M2 27.6, M3 14.6, M4 30.9, M6 9.7)
     - 84.3 (M4 27.0, M5 9.9, M6 40.1)
   * - _06747_ (link_fault[14])
     - 11.8
     - 56.3 (M2 23.1, M3 10.0, M4 6.7, M6 11.4)
     - 74.2 (M3 10.7, M4 27.3, M5 6.1, M6 16.8, M7 12.4)
   * - _06748_ (link_fault[15])
     - 4.0
     - 48.0 (M2 16.5, M3 7.0, M6 21.6)
     - 58.7 (M2 7.7, M3 7.2, M4 11.6, M5 7.1, M6 20.3, M7 4.9)
   * - _05694_ (wdata[13])
     - 2.1
     - 49.1 (M2 23.2, M4 5.5, M6 15.5)
     - 66.8 (M3 6.3, M4 9.6, M5 4.9, M6 34.6, M7 10.9)
   * - _05695_ (wdata[14])
     - 5.1
     - 65.5 (M2 31.0, M3 7.7, M6 19.4)
     - 67.1 (M2 12.7, M3 6.5, M4 17.5, M5 6.2, M6 23.5)
   * - _05696_ (wdata[15])
     - 1.7
     - 69.4 (M2 35.6, M3 7.1, M4 23.3, M5 3.3)
     - 68.2 (M2 11.2, M3 3.8, M4 8.1, M6 40.2)

Layers under 3 um are left out of the start and release 1.1 columns. With the
bus channel's wires held, the branches leave M2 and M3 early and cross the
channel's mouth on M4 to M7, about 8 um longer on average than in release
1.1's layout. Every end that they reach meets setup and hold with the
margins above.

The layouts so far:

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
       (``eco1_layout_next_to_loads``, release 1.1)
     - 660
   * - The same, with every released net given first place in the router
       (``eco1_first_nets``, not kept)
     - 667
   * - The same cells, routed with every other wire held, cells moved out
       from under held wires, 19 held nets released at the router's
       violations (``eco1_held_route``)
     - 323

Trials that failed
------------------

The held route took five runs in the main build, on the working tree of
commit f2dedb9 with the held route being written:

- ``eco1_held_first``: the scratch route stopped before routing (the
  router's DRT-0073): three pins of two OA21 cells of link 15
  (``eco1_fault_15_4`` A2 and B, ``eco1_fault_15_1`` B) had no access point.
  The cells stood under three held M2 wires, 3.2, 1.6 and 0.3 um long, that
  covered all three M2 tracks over those pins. The scratch session also
  knew no clock, having no constraints, so the clock nets would have been
  routed on signal layers. The stage now moves such cells before the route,
  and holds the clock nets to M4 to M7 by name.
- ``eco1_held_access``: with a free track for every pin, the two cells moved
  and the route ran, but 66 violations were left after 24 rounds: 31 shorts,
  33 line-end and 2 spacing violations, all at the new cells. Of the 30
  pairs of nets and cells that were read from its report, 18 were a held
  wire through the M2 pin or obstruction shapes of a new flop.
- ``eco1_held_m2``: the M2 shapes of the flops were tested too, the router
  was called a second time, and cells that its report named were moved, in
  up to three attempts. 36 violations were left: line-end violations where
  two neighbouring pins of one new cell (A2 and B of the OA21 cells of the
  fault record, 36 nm apart) had only one free track between them, and shorts
  of the rerouted scan-enable net in the crowded rows.
- ``eco1_held_release``: releasing the held nets at the violations (19) left
  26 violations, all at neighbouring pins of new cells (the OA21 cells and
  the AO221 cell of read-data bit 4); the stage's extraction refused the
  shorts. Pins closer than 60 nm now need different free tracks, which moved
  23 cells in all, and the route then closed with 19 held nets released.

Release 1.1's layout before that:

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

The held route (release 1.2) was signed off in the clean-clone run
``release_1_2_final`` (commit 7c52bba, locked limits beside the clone,
``--release``); ``runs/release_1_2.rst`` gives the run, and
``runs/signoff/release_1_2_final/guillemot_cti_eco1.txt`` the whole excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 34 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=6669.7 wire_length_um=7.0806e+05 power_mw=145.72 period_ns=0.891 setup_slack_ns=0.035735 hold_slack_ns=0.007051 ...
   SIGNOFF PASS guillemot_cti_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The goals read 200 cells added (at most 250), 0 removed (at most 0) and 323
nets routed again (at most 400). The earlier clean-clone run ``release_1_2``
(commit 28b9405) gave the same figures and failed only its goals check, on
the pending row of the goal that had passed; commit 71ddbd1 removed it.

Release 1.1's layout was signed off in run ``eco1_signoff_record`` (commit
9696c93, the ECO's whole sign-off with ``--record`` in the main build), and
``power``, ``ir`` and ``levels`` again once the partition's run of the same
GDS had passed:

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
