Test pins and scan ports at the top
===================================

The top was placed again on the resynthesized netlists (ten scan ports a
partition, sixty at the top, the two-stage marker compare in the alignment
controller) and the partition at 54% utilization. Two constraint faults had
hidden the design paths in the earlier top runs.

Test pins
---------

``flow.sdc`` gave ``scan_en`` and ``test_mode`` an input delay on every
clock, and the partition model checks them against ``rx_clk``. Between hclk
and ``rx_clk_N`` the closest edges are 5 ps apart, which gave the worst slack
of -977.7 ps. Both pins are static in every mode, and sign-off holds them by
case analysis. In ``flow.sdc`` of both levels they now carry a zero input
delay on ``clk_core`` only, a ``set_max_delay 891 -ignore_clock_latency``
bound and a hold cut, like the reset ports. The layout still buffers them,
and ``scan_en`` gets its tree.

Scan ports
----------

In functional mode ``scan_en`` is low, so scan data is never captured, but
the SI setup arcs of the scan flops are unconditional. The route from the
south-edge scan pins to partition 3 is about 450 um, which missed the 300 ps
port budget at the core period (``scan_in[31]`` -169 ps, ``scan_out[26]``
-395 ps). ``func.sdc`` and ``flow.sdc`` of the top now cut setup from
``scan_in*`` and to ``scan_out*``, and keep hold. ``shift.sdc`` still times
the ports at the test clock.

The first early sign-off run with that cut failed:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 296 s
         fail crossings/func: clk_core to rx_clk_0: no bound on the paths to
         u_partition_0/scan_in[3], u_partition_0/scan_in[4] and 5 more; ...

``scan.sdc`` timed every partition bit against both ``clk_core`` and
``rx_clk_N`` and left the path into the other tree to the crossing bound. The
false path overrides that bound, so the crossings through the scan ports had
none. Cutting only the ``clk_core`` to ``clk_core`` paths would not help
either, because the crossing bound of 891 ps is as tight as the core period
for a 450 um route. Timed that way on a placement that had not repaired the
scan routes, ``scan_in[33]`` into partition 3 missed its crossing bound by
369 ps.

The chains are now fixed by clock in the order of the ports
(``SCAN_CHAINS``: in a partition three ``clk_core`` chains, then seven
``rx_clk`` chains, at the top nineteen ``clk_core`` chains, then the hclk
chain), and ``scan.sdc`` times each bit against the clock of its chain only.
No path through a scan port crosses clocks, and the setup cut leaves the
crossing bounds alone.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  constrained  19 of 19 items passed, 273 s
   PASS  sdc          27 of 27 items passed, 275 s
   SIGNOFF PARTIAL guillemot_cti (not signed off): 5 passed

Placement
---------

Slow corner, ideal clocks, placement parasitics, by ``make timing-top``:

.. list-table::
   :header-rows: 1

   * - Path group
     - ``top_place`` and ``top_place_second``
     - Now
   * - ``clk_core``, worst
     - -175.6 and -525.3 ps (``markers_equal``)
     - -27.2 ps (``partition_match[0]``)
   * - ``clk_core``, total over failing endpoints
     - not recorded
     - -119.1 ps, 13 endpoints
   * - ``rx_clk_0`` to ``rx_clk_3``
     - not recorded
     - +90.3 ps
   * - hclk
     - not recorded
     - +1,163 ps
   * - Bounded paths (path delay group)
     - -977.7 ps (``test_mode`` from hclk, first run)
     - -65.2 ps (``test_mode`` into partition 3)
   * - Worst hold, before repair
     - +22 and +23 ps
     - +22.7 ps
   * - Instances (with taps)
     - 53,377 and 53,417
     - 52,291 (12,558 taps)
   * - Global placement overflow
     - 0.0995 and 0.0996
     - 0.0991

The worst ``clk_core`` path is the first stage of the marker compare, from
``u_align_controller.markers[12]`` to ``partition_match[0]``. Thirteen of its
cells are repeaters, and the last nine of them carry the compare result
433 ps to the flop::

  u_align_controller.markers[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        53.2
  _39108_/Y (AND5x1_ASAP7_75t_L)                                        430.9
  rebuffer18595 to rebuffer18602 (nine buffers)                         863.7
  u_align_controller.partition_match[0]$_DFF_P_/D                        -27.2 slack

The other twelve misses are ``event_crossing[2..10]`` from the word counts,
-7 to -8 ps. A run on the netlist before the last RTL change had
``words[95]`` to ``event_crossing[0]`` first, at -4.2 ps, and the marker
compare met, so the order between these two moves with placement. Both are
inside the -45 ps target.

The bounded miss is ``test_mode`` into partition 3. The partition model
asks for ``test_mode`` 562 ps before the end of the bound, because inside the
partition it passes the reset bypass into the synchronous resets, and the top
takes 394 ps with eleven buffers from the south edge. The end-to-end bound of
891 ps does not fit both. ``test_mode`` into ``u_align_controller.ack[0]``
missed by 21 ps in an earlier run of this netlist and meets now.

The floorplan check passes every item on the placed top, with 20 chains of
at most 355 flops on the top's own ports and 68% of the free area used.

Not checked
-----------

- The split of the ``test_mode`` bound between the partition and the top.
  Either the partition bounds its test pins tighter (about 400 ps) so that
  its model leaves room, or the top keeps the miss, which sign-off does not
  see because the pin is held by case analysis.
- Shift-mode timing of the scan ports on the placed top, which the layout
  does not read.
- The partition's own ``scan.sdc`` still times every port against both of its
  clocks with the crossing bound. It passes its early sign-off, and at the
  partition level the scan routes are short.
