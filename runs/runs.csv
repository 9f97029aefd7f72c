date,run,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,note
2026-12-20,partition_place,uncommitted,link_partition,place,0.000,0.000,0.021,0.0990,,20762,3868,synthesized netlist (16192 cells); slow corner; ideal clocks; worst setup +109.6 ps rx_data into capture flops; clk_core worst +254.6 ps; 45% utilization; clk_core chains of 517 flops
2026-12-20,partition_synth_first,uncommitted,link_partition,synthesis,0.003,0.000,-0.015,,,16239,2430,full RTL; SS corner LVT RVT SLVT; estimate of the layout; hold from ideal clocks before port buffers; plus 4 macros (917 um2); SLVT 7.5%
2026-12-20,partition_synth_three_links,uncommitted,link_partition,synthesis,0.002,0.000,,,,12185,1835,LINKS_PER_PARTITION = 3 without the gearbox; plus 3 macros; SLVT 1.1%
2026-12-20,partition_equivalence,uncommitted,link_partition,equivalence,,,,,,16239,2430,netlist of partition_synth_first against the RTL; equivalent (exit 0) in 8 s; control_rule off
2026-12-20,top_synth_first,uncommitted,guillemot_cti,synthesis,0.001,0.000,0.013,,,21803,3607,full RTL with the partitions as black boxes; SS corner; plus 16 banks (4403 um2); SLVT 0.3%
2026-12-20,top_synth_second,uncommitted,guillemot_cti,synthesis,0.002,0.000,,,,22057,3661,top RTL changed since top_synth_first; 6749 registers; plus 16 banks (4403 um2); SLVT 0.1%
2026-12-20,partition_place_ties,uncommitted,link_partition,place,0.000,0.000,0.016,0.0982,,21114,3903,synthesized netlist (16930 cells); flow.sdc; M4 supply ties; slow corner; ideal clocks; worst setup +110.2 ps rx_data into capture flops; clk_core worst +218.5 ps; 46% utilization; clk_core chains of 521 flops
2026-12-20,partition_groute,uncommitted,link_partition,global_route,,,,0,,21114,3903,horizontal usage at the macro ends up to 1.06 of capacity (link 1 north and link 3 south); no overflow
2026-12-20,top_place,uncommitted,guillemot_cti,place,-0.978,-54.856,0.022,0.0995,,53377,46205,first top (22042 cells) on partition views; worst is test_mode from hclk into rx_clk_3 (5 ps edge spacing); clk_core register worst -175.6 ps markers_equal; floorplan check passed
2026-12-20,partition_place_last,uncommitted,link_partition,place,0.000,0.000,0.025,0.0990,,20674,3876,synthesized netlist (16799 cells); flow.sdc; slow corner; ideal clocks; worst setup +109.9 ps rx_data into capture flops; clk_core worst +216.7 ps reg_rdata; clk_core chains of 521 flops
2026-12-20,partition_groute_last,uncommitted,link_partition,global_route,,,,0,,20674,3876,no overflow; horizontal usage at the macro ends up to 1.11 of capacity (link 3 south); 1.15 elsewhere
2026-12-20,top_place_second,uncommitted,guillemot_cti,place,-1.144,-58.006,0.023,0.0996,,53417,46215,same top netlist on views of partition_place_last; markers_equal -525.3 ps with 26 repeaters; scan_out[26] from partition 3 -395.2 ps; floorplan check passed
2026-12-20,partition_flow_stops,uncommitted,link_partition,floorplan,,,,,,,,four faults injected (unmatched SDC object; 447 unconstrained endpoints; overlapping macros; M2-M5 connection removed); each stopped the flow (FLW-0951 FLW-0952 FLW-0921 FLW-0931)
2026-12-20,floorplan_check_rotated,uncommitted,link_partition,check,,,,,,,,placed DEF with link 1 buffer turned R0; check exit 1 on macro_link_1 and longest_scan_chain
2026-12-20,partition_early,uncommitted,link_partition,early_signoff,,,,,,20674,3876,signoff --early on the placed DEF: FAIL in sdc; shift mode has no [[timing.port]] budget for the top-facing inputs (11) and outputs (447); lock placement exceptions constrained pass
2026-12-20,top_early,uncommitted,guillemot_cti,early_signoff,,,,,,53377,46205,signoff --early on the first placed top DEF: SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass
2026-12-20,phy_capture_check,8682fc9,link_partition,synthesis,,,,,,,,rx_data timed from the rx_clk port with 0 and 350 ps insertion on the capture clock; SS setup 157.9 hold 1025.9 ps; FF setup 164.5 hold 1034.6 ps; rising-edge copy fails hold by 214.5 ps
2026-12-20,scan_shift_check,uncommitted,link_partition,place,,,,,,,,netlist from the placed DEF; 10 chains; 3885 of 3885 scan flops shifted in four states; longest 407; pass; copy with an SDFL and an SDFH swapped in chain scan_in[3] fails with 8 scan_out and 76 flop mismatches
2026-12-20,scan_shift_check,uncommitted,guillemot_cti,place,,,,,,,,flat with the partition netlist in all four copies; 60 chains; 22358 of 22358 scan flops shifted; longest 407; pass; the eight-chain layout before shifted cleanly but failed on length (521)
2026-12-20,reset_state_check,uncommitted,link_partition,place,,,,,,,,four-state netlist from X; resets released after 40 ns and outputs judged 60 ns later; 47 control outputs known; pass; copy with word_valid holding its own value fails (word_valid x)
2026-12-20,reset_state_check,uncommitted,guillemot_cti,place,,,,,,,,201 control outputs with the partitions inside; ring_last x after reset (taken from ring buffer entries that have no reset); fail
2026-12-20,hold_buffer_check,uncommitted,link_partition,place,,,,,,,,no hold repair has run; 0 hold buffers; 0.00% of 2937.6 um2 (limit 8%); pass; scratch repair at 150 ps margin inserted 7522 buffers (16.78%; scan 13.39%) and fails
2026-12-20,hold_buffer_check,uncommitted,guillemot_cti,place,,,,,,,,no hold repair has run; 0 hold buffers; 0.00% of 6149.7 um2 (limit 10%); pass
2026-12-20,clock_tree_check,uncommitted,link_partition,place,,,,,,,,no clock tree in the placed DEF (clk_core 1047 and rx_clk 2607 sinks on one net); fail; scratch tree passes (rx_clk skew 38.4 ps insertion 302.9 ps) and a copy with 8 buffers on one rx_clk leaf fails (284.1 ps and 548.7 ps)
2026-12-20,clock_tree_check,uncommitted,guillemot_cti,place,,,,,,,,no final netlist; fail; placed netlists also show no tree; scratch trees of both levels flat: 182.2 ps skew across levels and 671.5 ps insertion
2026-12-20,cell_mix_check,uncommitted,link_partition,place,,,,,,18528,,SLVT 0.01%; utilization 0.563 from the floorplan check; no routed wires so the layers are not judged; fail; copy with 60% SLVT fails
2026-12-20,cell_mix_check,uncommitted,guillemot_cti,place,,,,,,40213,,SLVT 4.46%; utilization 0.683; channels 10.04 to 11.88 um and banks 10.65 to 11.08 um from the floorplan check; no routed wires; fail
2026-12-20,flat_timing_check,uncommitted,guillemot_cti,place,,,,,,,,no final netlists or SPEF; fail; trial on placed netlists with ideal clocks and placement SPEF: func slow -4.4 ps clk_core; fast hold -16.1 ps at bank pins; shift slow -868.3 ps to scan_out[38]; copy with 24 buffers before word_valid fails by 44.1 ps
2026-12-20,partition_synth_ten_chains,uncommitted,link_partition,synthesis,0.000,0.000,,,,16862,3381,RTL with scan_in[9:0] and scan_out[9:0]; area with the 4 macros; 3893 registers
2026-12-20,top_synth_ten_chains,uncommitted,guillemot_cti,synthesis,0.009,0.000,,,,22176,8093,RTL with 60 scan ports, the two-stage marker compare and ring_last qualified by ring_valid; area with the 16 banks; 6824 registers
2026-12-20,partition_place_54,uncommitted,link_partition,place,0.000,0.000,0.024,0.0994,,20494,3874,54% outline with 1 um halos at the buffer ends; core 58.43 x 117.72; 56.3% after placement; clk_core worst +255.7 ps reg_rdata; rx_clk worst +110.1 ps; 10 chains of at most 407 flops; floorplan check passed
2026-12-20,partition_groute_54,uncommitted,link_partition,global_route,,,,0,,20494,3874,128 gcell edges over the adjusted capacity by 155 tracks (all with free tracks); buffer ends peak 1.11; strip between links 2 and 3 peaks 2.17
2026-12-20,partition_groute_edge_buffers,uncommitted,link_partition,global_route,,,,0,,,,trial with links 0 and 3 at the core edges and even gaps; 152 edges over the adjusted capacity by 262 tracks; strip peak 2.45; dropped
2026-12-20,partition_early_54,uncommitted,link_partition,early_signoff,,,,,,20494,3874,signoff --early on the placed DEF: SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass
2026-12-20,top_place_test_pins,uncommitted,guillemot_cti,place,-0.182,-0.249,0.023,,,,,test pins bounded as asynchronous inputs and scan setup cut; clk_core worst -4.2 ps words[95] to event_crossing; test_mode into partition 3 -182.1 ps
2026-12-20,top_early_scan_crossings,uncommitted,guillemot_cti,early_signoff,,,,,,,,FAIL constrained: the scan setup cut overrode the clk_core to rx_clk_N crossing bound on scan ports timed against both clocks; fixed by timing each scan bit against its chain clock
2026-12-20,top_early_scan_by_chain,uncommitted,guillemot_cti,early_signoff,,,,,,,,signoff --early on the placed DEF of top_place_ten_chains (and of the run before it): SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass
2026-12-20,top_place_ten_chains,uncommitted,guillemot_cti,place,-0.065,-0.184,0.023,0.0991,,52291,39657,netlist of top_synth_ten_chains; clk_core worst -27.2 ps markers[12] to partition_match[0] (13 endpoints -119.1 ps); test_mode into partition 3 -65.2 ps; 20 chains of at most 355 flops; floorplan check passed
2026-12-20,ci_layout_clean,uncommitted,both,early_signoff,,,,,,,,empty build folder; synth-partition 8 s place-partition 56 s views-partition 77 s synth-top 5 s place-top 69 s early-partition 79 s early-top 226 s check-floorplan 1 s; 521 s in all; both early runs SIGNOFF PARTIAL; DEFs identical to the main build; early-top on the netlist (TOP_EARLY_STAGE=synth) 111 s, SIGNOFF PARTIAL
