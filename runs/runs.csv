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
