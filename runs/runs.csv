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
2026-12-20,top_synth_ten_chains,uncommitted,guillemot_cti,synthesis,0.009,0.000,,,,22176,8093,"RTL with 60 scan ports, the two-stage marker compare and ring_last qualified by ring_valid; area with the 16 banks; 6824 registers"
2026-12-20,partition_place_54,uncommitted,link_partition,place,0.000,0.000,0.024,0.0994,,20494,3874,54% outline with 1 um halos at the buffer ends; core 58.43 x 117.72; 56.3% after placement; clk_core worst +255.7 ps reg_rdata; rx_clk worst +110.1 ps; 10 chains of at most 407 flops; floorplan check passed
2026-12-20,partition_groute_54,uncommitted,link_partition,global_route,,,,0,,20494,3874,128 gcell edges over the adjusted capacity by 155 tracks (all with free tracks); buffer ends peak 1.11; strip between links 2 and 3 peaks 2.17
2026-12-20,partition_groute_edge_buffers,uncommitted,link_partition,global_route,,,,0,,,,trial with links 0 and 3 at the core edges and even gaps; 152 edges over the adjusted capacity by 262 tracks; strip peak 2.45; dropped
2026-12-20,partition_early_54,uncommitted,link_partition,early_signoff,,,,,,20494,3874,signoff --early on the placed DEF: SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass
2026-12-20,top_place_test_pins,uncommitted,guillemot_cti,place,-0.182,-0.249,0.023,,,,,test pins bounded as asynchronous inputs and scan setup cut; clk_core worst -4.2 ps words[95] to event_crossing; test_mode into partition 3 -182.1 ps
2026-12-20,top_early_scan_crossings,uncommitted,guillemot_cti,early_signoff,,,,,,,,FAIL constrained: the scan setup cut overrode the clk_core to rx_clk_N crossing bound on scan ports timed against both clocks; fixed by timing each scan bit against its chain clock
2026-12-20,top_early_scan_by_chain,uncommitted,guillemot_cti,early_signoff,,,,,,,,signoff --early on the placed DEF of top_place_ten_chains (and of the run before it): SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass
2026-12-20,top_place_ten_chains,uncommitted,guillemot_cti,place,-0.065,-0.184,0.023,0.0991,,52291,39657,netlist of top_synth_ten_chains; clk_core worst -27.2 ps markers[12] to partition_match[0] (13 endpoints -119.1 ps); test_mode into partition 3 -65.2 ps; 20 chains of at most 355 flops; floorplan check passed
2026-12-20,ci_layout_clean,uncommitted,both,early_signoff,,,,,,,,"empty build folder; synth-partition 8 s place-partition 56 s views-partition 77 s synth-top 5 s place-top 69 s early-partition 79 s early-top 226 s check-floorplan 1 s; 521 s in all; both early runs SIGNOFF PARTIAL; DEFs identical to the main build; early-top on the netlist (TOP_EARLY_STAGE=synth) 111 s, SIGNOFF PARTIAL"
2026-12-20,partition_scan_stitch,uncommitted,link_partition,place,,,,,,,,chains stitched again by location after global placement (3 um serpentine; falling-edge flops first); first try found no chain behind the port buffers and inverter pairs of placement; then 3885 flops on 10 chains of 347 to 407; 19 dead buffers removed
2026-12-20,partition_cts_first,uncommitted,link_partition,cts,0.072,0.000,0.010,,,,,macro clock gates climbed to the root; read gate ICGx1 on four rclk pins 759 ps late (24 hold buffers on each read address bit); 631 hold buffers
2026-12-20,partition_cts,uncommitted,link_partition,cts,0.077,0.000,0.010,,,,,ICGx8DC and a BUFx12f at each rclk; level nearest a 40 to 50 ps lead; write leads 22.8 to 46.3 ps; read 18.3 ps; clk_core 143.6-148.3 ps; rx_clk 229.9-242.2 ps; 731 hold buffers (1.96%)
2026-12-20,partition_route_pin_access,uncommitted,link_partition,global_route,,,,,,,,stopped with DRT-0073: 468 macro pins off the M4 tracks (buffers on the row grid); origins moved to a multiple of 48 nm
2026-12-20,partition_route_supply_vias,uncommitted,link_partition,detailed_route,,,,0,41,,,41 violations at supply vias between the columns (buffers on rows 2.16 um apart left the columns 0.08 um apart in y); buffers kept at their band position on the 48 nm grid
2026-12-20,partition_route,uncommitted,link_partition,finish,0.0854,0.000,0.0076,0,0,19774,4004,slow setup rx_clk +85.4 clk_core +203.5 ps; fast hold +7.6 ps; 58% utilization; 1113 hold buffers; write leads 29.2 to 39.2 ps and read 5.3 ps; rx_clk skew 57.6 insertion 263.3 ps; clk_core skew 7.2 ps; GDS written
2026-12-20,partition_signoff_full,uncommitted,link_partition,signoff,0.0784,,0.0085,,0,19770,3011,SIGNOFF FAIL with 24 passed; every layout and timing check passed; power 16.99 mW; IR 0.21%; failed gatesim (ring_valid high in reset at 1.337 ns on both netlists) structure (31 unread inputs) crossings (583 unlisted) record; the first run could not build the bench without the bank model
2026-12-20,top_cts_first,uncommitted,guillemot_cti,cts,-0.0004,,-0.160,,,,,bank gates hung on the capture gate's gated net (a walk that stopped at the ICG); banks 62 to 67 ps late; 10768 hold buffers hit the repair limit; hold -160 ps at bank wdata
2026-12-20,top_cts_bank_gates_root,uncommitted,guillemot_cti,cts,0.039,0.000,0.010,,,,,walk passes clock gates on their free side and climbs to the root; bank leads 41.0 and 42.8 ps; 4886 hold buffers (6.06%; macro paths 4.29%)
2026-12-20,top_groute_first,uncommitted,guillemot_cti,global_route,,,,3713,,,,stopped at round 23 of 30 and not converging; overflow at the notch corner (x 60 to 80; y 240 to 340); 992 nets cross y = 261.9 west of the tile
2026-12-20,top_groute_channel_rows,uncommitted,guillemot_cti,global_route,,,,544,,,,rows beside the tile end at the partitions' east edge so the channel holds wires alone; 544 after 10 rounds; 942 after the repairs; detailed route stopped
2026-12-20,top_groute_soft_channel,uncommitted,guillemot_cti,global_route,,,,690,,,,soft blockage in the channel below the tile pushed the logic east; worse (690 after 30 rounds); dropped
2026-12-20,top_groute_adjustment,uncommitted,guillemot_cti,global_route,0.0316,0.000,,16,,,,layer adjustment 0.15 and 60 rounds; 16 gcell edges one track over (tightest 116% at 62.7 395.6); bank gates get a tree of their own under each ICG (leads 40.1 and 33.1 ps); 2698 hold buffers at the tree
2026-12-20,top_route_banks_r0,uncommitted,guillemot_cti,detailed_route,,,,19,2755,,,2755 violations on M4 at the unmirrored banks (vias from M5 landed on pins right under the tracks); banks moved 5 sites east
2026-12-20,top_route_pdn_spacing,uncommitted,guillemot_cti,detailed_route,0.0563,0.000,0.0091,,68,,,68 left: M8 and M9 straps 0.8 um apart (wide-metal rule wants 1.0) and notch pins off the M5 tracks; slow setup +56.3 fast hold +9.1 ps
2026-12-20,top_route,uncommitted,guillemot_cti,finish,0.0467,0.000,0.0097,19,0,50173,40590,routed clean; flat func slow clk_core +51.1 rx_clk +45.2 ps; flat fast hold +9.3 ps; bank leads 38.3 and 37.8 ps; clk_core flat insertion 310.4 ps skew across levels 41.2 ps; 3053 hold buffers (3.43%); GDS with the partition merged
2026-12-20,routed_checks,uncommitted,both,finish,,,,,,,,own checks on the routed DEFs and final netlists: scan shift pass at both levels (3885 and 22358 flops); hold buffers 2.86% and 3.43%; clock trees pass (flat clk_core 310.4 ps insertion 41.2 ps skew); flat timing pass in both modes and corners; floorplan check pass; cell mix stops on dbWire getShapes
2026-12-20,partition_rebuild,6a0b818,link_partition,finish,0.0854,0.000,0.0076,0,0,19774,4004,empty build folder on a new machine; make route-partition reproduced the routed partition of partition_route (same slacks; 39 s detailed route; about 2 min to GDS at 4 threads)
2026-12-20,partition_signoff_pass,d544741,link_partition,signoff,0.0784,,0.0085,,0,19770,3011,SIGNOFF PASS with 27 checks passed (N/A: frozen antenna rebuilt levels goals faults record); power 16.99 mW (macros 11.74); IR 0.21%; clock skew 50.0 ps latency 199.9 ps; utilisation 58.2%; die 60.588 x 119.88 um core 58.428 x 117.72 um; coverage lines and branches 100%; mutants 86.7%; runs/signoff.csv recorded
2026-12-20,top_crossings,d544741,guillemot_cti,synthesis,,,,,,,,structure and crossings on the top netlist: htrans[0] unread and 131 unlisted crossings; listed with schemes and reasons; 7 of 7 and 10 of 10 pass
2026-12-20,top_rebuild,d903f19,guillemot_cti,finish,0.0467,0.000,0.0097,19,0,50173,40590,empty build folder; make route-top reproduced top_route (slow clk_core +46.7 ps own paths; fast hold +9.7 ps); the first try skipped the top floorplan and placement (TOP_DEF used before it was set) and stopped at the tree
2026-12-20,routed_checks_rebuild,b873d0b,both,finish,,,,,,,,make check-routed on the rebuilt levels: every own check passes; hold buffers 2.86% and 3.43%; rx_clk skew 57.6 ps with the flow SPEF; SLVT 0.01% and 6.51%; signal layers M1-M5 and M1-M7; PHY capture on the routed partition SS +283.2 ps setup +1191.8 ps hold
2026-12-20,top_signoff_first,6bab76a,guillemot_cti,signoff,0.0693,,0.0095,,0,50173,6729,SIGNOFF FAIL with 28 passed; only ir failed: VDD 10.04% (63.2 mV at bank 7) and VSS 5.85% (36.8 mV at bank 9) against 2.3% with bumps 69.12 um apart on each 1.6 um M9 strap and no VDD strap in the east 35 um; power 146.1 mW (macros 130.7: 16 banks 62.6 and 4 partitions 68.0); skew 23.7 ps; utilisation 52.1%; die 151.632 x 523.8 um core 149.472 x 521.64 um
2026-12-20,top_ir_single_straps,uncommitted,guillemot_cti,signoff,,,,34,0,,,"trial grid in a second build folder: M8 and M9 2.0 um (the rules allow no more; 4.0 stopped pdngen with PDN-0107), M9 rails alternating 17.28 um apart, staggered bumps 34.56 um apart on each strap, five M5 strap pairs over each bank; --only power,ir without the partitions power: VDD 3.07% (19.3 mV at bank 11 by the east edge) VSS 2.48%; slow clk_core +25.2 ps; routed with 0 violations"
2026-12-20,top_ir_bundles,uncommitted,guillemot_cti,signoff,0.0610,,,21,0,,,"trial in the second build folder: M9 bundles of two 2 um straps a rail 17.28 um apart with VDD at both edges and M8 every 4.32 um; --only power,ir without the partitions power: VDD 2.326% (14.7 mV at bank 8) VSS passed; bank columns under no VDD M7 strap 5 to 9 mV worse; slow clk_core +61.0 ps; routed with 0 violations"
2026-12-20,top_ir_bank_grid,c0e777e,guillemot_cti,signoff,0.0374,,0.0199,18,0,,,"trial in the second build folder: each bank its own grid up to M7 (M5 pairs 1.08 um apart, M6 pairs every 4.32 um, two M7 pairs) on top of top_ir_bundles; --only power,ir without the partitions power: IR 1.31% (8.2 mV), both rails pass; slow clk_core +37.4 ps, fast hold +19.9 ps in the flow report; routed with 0 violations"
2026-12-20,ci_clean_clone,2de2f86,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: lock design bench coverage mutants pass; partition placed and proved equal; top placed on the placed partition views; early sign-off of both levels SIGNOFF PARTIAL; floorplan check passes; 14 min 19 s; exit 0
2026-12-20,top_route_grid,c0e777e,guillemot_cti,finish,0.0374,0.000,0.0199,18,0,,,"make route-top in the main build folder with the new grid; the same DEF as top_ir_bank_grid; slow clk_core +37.4 ps own paths; 18 gcell edges one track over at global route, 0 violations after detailed route"
2026-12-20,routed_checks_grid,d0596fb,both,finish,,,,,,,,make check-routed on the top with the new grid: every own check passes; flat setup +34.6 ps clk_core (slow) hold +4.4 ps clk_core (fast); clk_core insertion 330.3 ps skew across levels 46.7 ps; rx_clk skew 57.6 insertion 265.9 ps; hold buffers 2.86% and 3.47% (top: scan 2.22 macro 0.77 crossing 0.25 other 0.24); SLVT 0.01% and 5.78%; scan shift 3885 and 22358 flops; channels 10.04 to 11.88 um
2026-12-20,top_signoff_grid,d0596fb,guillemot_cti,signoff,0.0693,,0.0095,,0,,,"SIGNOFF FAIL with 28 passed; only ir failed: VDD 2.84% (17.9 mV) and VSS 2.75% (17.3 mV) at u_partition_2; the banks now pass; sign-off feeds each partition its 16.99 mW at the middle of its M5 pins, so the two top M6 straps nearest that line carried most of it; mutants 26 of 30 and 20 of 20 with the four listed survivors"
2026-12-20,top_ir_partition_grid,uncommitted,guillemot_cti,signoff,0.0341,,0.0098,27,0,,,"trial in the second build folder: the top own M6 pairs every 4.32 um and M7 pairs every 8.64 um over each partition; --only power,ir,levels with the partitions power (the partition GDS of its signed-off run): IR 1.77% (11.1 mV at u_partition_2 VSS); VDD 10.6 mV; slow clk_core +34.1 ps fast hold +9.8 ps in the flow report; 27 gcell edges one track over at global route; routed with 0 violations"
2026-12-21,release_signoff,2ed07e8,both,signoff,0.0551,,0.0099,27,0,52281,6909,make signoff SIGNOFF_FLAGS="--record -j 6" in a clean clone: both levels to GDS in 10 min; every own check passes (top hold buffers 6.27%; clk_core insertion 319.0 ps skew across levels 60.6 ps; flat shift SS +0.6 ps on the reset bypass); partition SIGNOFF PASS (27 passed); top SIGNOFF FAIL with 28 passed and electrical failed (slew 0.3459 ns against 0.32 ns at rebuffer17197/A; now in signoff/pending); top IR 1.77%; power 146.3 mW; 78 min in all; runs/signoff.csv recorded
2026-12-21,ci_clean_clone_final,3b505db,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: every step passes; 13 min 50 s; exit 0
2026-12-21,top_signoff_open,38624a6,guillemot_cti,signoff,0.0551,,0.0099,,0,52281,6909,whole top sign-off with signoff/pending in place on the layout of release_signoff (make route-top in the main build folder gave the same DEF): SIGNOFF OPEN with 29 passed and electrical open (the one slew pin); record passes against runs/signoff.csv; levels passes
2026-12-21,handoff_views,uncommitted,both,handoff,,,0.0089,,,,,make handoff on the final results of release_signoff copied to a scratch folder (final folders given on the command line; no final stage ran) in about 3 min; read-back passes at both levels; partition models and LEF equal to those of views-partition; worst hold partition +26.2 +16.5 +8.9 ps and top +32.1 +18.3 +9.8 ps at SS TT FF in func and shift; hold buffers 2.86% and 6.27%; flat clk_core insertion 319.0 ps (SS) and 213.2 ps (FF); handoff-check-damaged fails on all 5 cut views; top LEF with OVERLAP first kept no obstruction in OpenROAD and now writes it last
2026-12-21,partition_mutants,uncommitted,link_partition,mutants,,,,,,,,signoff --only mutants with the partition testbench as an extra bench: 28 of 30 over all modules and 18 of 20 in control logic (26 and 18 before); the top-level bench alone 86.7% and 90%; 256 s
2026-12-21,top_groute_limits_margin,uncommitted,guillemot_cti,global_route,,,,,,,,trial: a second slew and load repair with a 10% margin after setup repair on the global routes buffered 2618 nets; GRT-1285 (1640 nets across an edge of 1446 tracks between partitions 1 and 2) and GRT-0232; failed
2026-12-21,top_groute_limits,uncommitted,guillemot_cti,global_route,,,,,,,,trial: the same pass without margin buffered 5007 nets and failed the same way; pass dropped and the 10% margin kept on the stock repairs
2026-12-21,top_eco_repair_design,uncommitted,guillemot_cti,eco,0.0254,,0.0076,,10269,,,trial ECO with the stock slew repair at a 5% margin on a routed top with no pin over its limit: 715 buffers in 485 nets and 2456 nets rerouted; detailed route stopped with 10269 violations and extraction refused the layout (RCX-0577); the stage now changes drivers only
2026-12-21,top_bank_branch_unkept,uncommitted,guillemot_cti,route,0.0308,,0.0087,0,0,,,trial: bank gate branches built by the clock structure script but not kept from later repairs; the global-route repair put load buffers under the gates and the read clocks spread from 300 to 452 ps; hold buffers 4.86% (macro 0.84%); flat clk_core insertion 448.8 ps
2026-12-21,top_closure,59b98fc,guillemot_cti,eco,0.0325,,0.0055,0,0,48604,6957,routed top of the committed flow and its ECO stage (nothing to mend; worst slew 275.9 ps of 320 in the flow's extraction); own checks pass: hold buffers 4.77% (crossing 1.89 macro 0.30 scan 2.57); bank lead 59.7 and 52.4 ps routed at SS; flat func SS +27.9 FF hold +5.5 shift SS +90.7 ps; clk_core insertion 414.4 ps skew across levels 44.6 ps
2026-12-21,top_quick,8fa1a1b,guillemot_cti,signoff,0.0367,,0.0071,0,,48604,6644,"signoff --only timing,layout on the top_closure layout with the old pending rows in place: every check passes but electrical, which fails only because nothing fails under the two pending rows (removed at 8fa1a1b); slack 42 of 42; IR passes; power 77.7 mW without the partitions (levels not run)"
2026-12-21,ci_release_candidate,4776106,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: signoff-function bench-partition place-partition equivalence-partition early check-floorplan all pass; 916 s; exit 0
2026-12-21,top_grid_dead_line,04b6514,guillemot_cti,eco,,,,,,,,top floorplan to ECO rebuilt in the main build without the second M9 strap call: floorplan DEF sha256 cc13a89d and routed DEF sha256 0c4a3f45 equal to the release build's
2026-12-21,release_1_0,8fa1a1b,both,signoff,0.0367,,0.0071,0,0,48604,6644,make signoff SIGNOFF_FLAGS="--record -j 6" in a clean clone of release 1.0 with an empty build folder: both levels to GDS and the ECO stage (nothing to mend); every own check passes (hold buffers 2.86% and 4.77%; flat func SS +27.9 FF hold +5.5 shift SS +90.7 ps; clk_core insertion 414.4 ps skew across levels 44.6 ps); partition SIGNOFF PASS (28 passed; setup +78.4 hold +8.5 ps); top SIGNOFF PASS (29 passed; setup +36.7 hold +7.1 ps; power 145.65 mW; IR 1.77%); make handoff builds and reads back every view; 81.5 min; runs/signoff.csv recorded
2026-12-21,handoff_damaged_release,79369bc,link_partition,handoff,,,,,,,,"make handoff-check-damaged on the release views in the main build: the read-back fails on each of the five cut views (SPEF, SS Liberty, netlist with supply pins, LEF, GDS) and names each"
2026-12-21,views_by_content,7b00ed3,both,eco,,,,,,,,"partition views written to a folder of their own and synchronized by content, and the partition's routed DEF standing for its GDS in the top's route inputs: make final-top final-partition rebuilt both levels with the same routed DEFs as release_1_0 (partition equal, top sha256 0c4a3f45), and a second call redid nothing"
2026-12-21,ci_after_release,0e11013,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: signoff-function bench-partition place-partition equivalence-partition early check-floorplan all pass; 794 s; exit 0
2026-12-21,release_1_0_rebuild,ee25008,both,route,,,,,,,,make final-top final-partition in a clean clone of ee25008 with an empty build folder: routed DEF sha256 0c4a3f456012cf6e (top) and 819c319910a7e7f8 (partition) as in release_1_0; both levels to GDS in 11 min at four threads
2026-12-21,eco1_script_errors,uncommitted,guillemot_cti,eco,,,,,,,,ECO 1 stage trials stopped in the script before any edit: a proc shadowing the timer's worst_slack; escaped register names; a misplaced bracket
2026-12-21,eco1_floating_taps,uncommitted,guillemot_cti,eco,0.0325,,0.0055,,0,,,ECO 1 stage with 161 cells routed clean but every tap of released logic on a new undriven net (net handles taken for names); the own reset-state check found 14 control outputs unknown after reset; the stage now fails on an undriven input
2026-12-21,eco1_layout_d_pin,uncommitted,guillemot_cti,eco,-0.1354,,0.0102,,0,,,ECO 1 stage with the rise taken from the D pin of the controller's fault copies: setup -135.4 ps at SS from partition 0's link_status through nine buffers and five new gates; reset pins on one copy missed the layout's 741 ps core_rst_n bound by 23 ps; repair resized 683 cells and did not close; the rise moved behind a second register
2026-12-21,eco1_hold_every_end,uncommitted,guillemot_cti,eco,0.0315,,0.0102,,0,,,"ECO 1 stage with the timer's hold repair at the flow's 10 ps margin: every released end under 10 ps was padded too (713 cells changed, 1696 nets rerouted); restricted to misses it changed 33 cells (213 added, 365 nets) but only with options that OpenROAD lacks; the stage now pads the new ends itself"
2026-12-21,eco1_hold_negative_only,uncommitted,guillemot_cti,eco,0.0325,,0.0017,,0,,,ECO 1 stage padding only new ends with negative hold: FAULT_LINKS bit 1's scan input at +1.7 ps at FF once routed; every new end under the 10 ps margin is now padded
2026-12-21,eco1_gated_leaf,09b03fc,guillemot_cti_eco1,signoff,,,,,,,,signoff --only equiv on the ECO's top: 4 of 6860 registers' next states differ (fault_last 0 4 5 and fault_links 3 on leaves behind a bank clock gate); the stage now takes only ungated clk_core leaves
2026-12-21,eco1_layout_ungated,edf6263,guillemot_cti,eco,0.0325,,0.0055,,0,,,"ECO 1 stage on ungated leaves: 197 cells added (4 hold buffers), 323 nets with new pins; signoff --only equiv rtl frozen goals: equivalence and frozen pass, nets_rerouted 899 against the goal of 400"
2026-12-21,eco1_layout_one_round,uncommitted,guillemot_cti,eco,0.0325,,0.0055,,0,,,"ECO 1 stage with hold padded on global routes so that detailed routing runs once, one scan-enable net and one reset copy for all new pins: 202 cells added, 309 nets with new pins; nets_rerouted 893"
2026-12-21,eco1_layout_next_to_loads,9696c93,guillemot_cti,eco,0.0325,,0.0055,,0,48807,,"ECO 1 stage with new cells pulled only toward their loads: 203 cells added (10 hold buffers), 0 moved or removed; the router moves 353 released neighbours instead of 584; nets_rerouted 660"
2026-12-21,eco1_first_nets,uncommitted,guillemot_cti,eco,0.0325,,0.0055,,0,,,"ECO 1 stage giving every released net first place in the detailed router: 667 nets changed, no gain; not kept"
2026-12-21,eco1_bench_released,657090d,guillemot_cti,bench,,,,,,,,"the patched testbench's new cases on the released RTL: each fails where 0x0044 answers ERROR, as it must; again for the merged faults and resets runs at b6950e9"
2026-12-21,eco1_signoff_record,9696c93,guillemot_cti_eco1,signoff,0.0382,,0.0071,0,0,48807,6670,"signoff run guillemot_cti_eco1 --record -j 6 in the main build: 28 passed (equiv and rtl prove all 6860 registers; frozen keeps ports pins pin order outline placement and clock tree; DRC 0; LVS; coverage 99.55/98.66; mutants 90/100; bench 168 112 21); failed levels (no partition run on this GDS in that build, so power 77.76 mW and IR 1.31% leave the partitions out) and goals nets_rerouted 660 of 400"
2026-12-21,partition_release_main,9696c93,link_partition,signoff,0.0784,,0.0085,0,0,,3011,signoff run link_partition --release -j 6 in the main build: SIGNOFF PASS with 29 checks passed at the release bars; mutants 26 of 30 and 18 of 20 with the design's own bench alone; record within 2%
2026-12-21,eco1_checks,9696c93,guillemot_cti_eco1,checks,0.0272,,0.0055,,,48807,,"make eco1-checks in the main build on the ECO's top: scan shift through 60 chains and 22392 flops, reset state 201 controls none unknown (irq among them), hold buffers 4.76% (crossing 1.89 macro 0.30 scan 2.57; 4052 buffers), clk_core skew 44.5 ps insertion 414.4 ps, rx_clk 57.6 ps 265.8 ps, flat func SS +27.2 FF hold +5.5 shift SS +90.7 ps, SLVT 4.90%, utilization 0.690, channels as released; all pass"
2026-12-21,ci_eco1,d530c93,both,early_signoff,,,,,,,,.ci/run in a fresh clone of release 1.1 with an empty HOME: signoff-function bench-partition eco1-function (patches applied; unit bench; signoff guillemot_cti_eco1 --only lock design bench: 2 passed) place-partition equivalence-partition early check-floorplan all pass; 938 s; exit 0
2026-12-21,release_1_1,d530c93,both,signoff,0.0382,,0.0071,0,0,48807,6670,make signoff SIGNOFF_FLAGS="-j 6" in a clean clone of release 1.1 with an empty build folder: release 1.0 rebuilt with routed DEFs 0c4a3f45 (top) and 819c3199 (partition) as recorded; ECO 1 final DEF 669689db with 203 cells added 0 moved 0 removed; every own check passes on the partition and both tops; unit bench passes; link_partition SIGNOFF PASS (28 passed); guillemot_cti SIGNOFF FAIL on mutants alone (25 of 30 with bar 26: ring_reader.v:55 and event_crc.v:35 undecided in time); guillemot_cti_eco1 SIGNOFF FAIL on goals alone (nets_rerouted 660 of 400; setup +38.2 hold +7.1 ps; 145.71 mW; IR 1.77%; mutants 27 of 30); lock not applicable in the clone; make handoff-eco1 builds and reads back every view; 152.6 min; exit 2
2026-12-21,release_1_1_top,643d061,guillemot_cti,signoff,0.0367,,0.0071,0,0,48604,6644,signoff run guillemot_cti --release -j 6 with patience 2 in the clean clone of run release_1_1 on its build: SIGNOFF PASS with 29 checks passed (lock not applicable in the clone); mutants 26 of 30 (event_crc.v:35 set aside; ring_reader.v:55 survives as in release_1_0) and 20 of 20; setup +36.7 hold +7.1 ps; 145.65 mW; 59.2 min
2026-12-21,ci_release_1_1_records,75f8afa,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME after the top configuration took patience 2: signoff-function (mutants 349 s) bench-partition eco1-function place-partition equivalence-partition early check-floorplan all pass; 958 s; exit 0
2026-12-21,eco1_held_first,f2dedb9,guillemot_cti_eco1,eco,,,,,,,,make eco1-top in the main build on the working tree with the first held route: the scratch route stopped before routing on three pins of two new OA21 cells of link 15 with no access point (three held M2 wires covered every track over them); the session knew no clock
2026-12-21,eco1_held_access,f2dedb9,guillemot_cti_eco1,eco,,,,,66,,,make eco1-top in the main build on the working tree: two cells moved for pin access and clock nets held to M4-M7; the held route left 66 violations (31 shorts of which 18 of the 30 pairs read were held wires through new flops' M2 shapes; 33 line-end; 2 spacing)
2026-12-21,eco1_held_m2,f2dedb9,guillemot_cti_eco1,eco,,,,,36,,,make eco1-top in the main build on the working tree: flops' M2 shapes tested; a second router call and three attempts moving the cells the router named left 36 violations (line ends at neighbouring pins of new cells with one free track; shorts of the rerouted scan-enable net)
2026-12-21,eco1_held_release,f2dedb9,guillemot_cti_eco1,eco,,,,,26,,,make eco1-top in the main build on the working tree: 19 held nets released at the violations left 26 violations at neighbouring pins of new cells; extraction refused the shorts
2026-12-21,eco1_held_route,28b9405,guillemot_cti_eco1,eco,0.0324,,0.0055,0,0,,,make eco1-top in the main build (a9c2ebd gave the same DEF): 23 new cells moved from under held M2 wires; held route of 304 touched nets with every other wire held; 19 held nets released at 35 violations; 0 router antenna and wiring faults; 200 cells added 0 moved 0 removed; 323 nets routed again (signoff --only goals frozen on this DEF: nets_rerouted 323 of 400 and frozen pass); touched ends worst setup +45.9 hold +10.9 ps; final DEF 9e512a01
2026-12-21,ci_held_route,28b9405,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: signoff-function bench-partition eco1-function place-partition equivalence-partition early check-floorplan all pass; 1029 s; exit 0
2026-12-21,release_1_2,28b9405,both,signoff,0.0357,,0.0071,0,0,48804,6670,make signoff SIGNOFF_FLAGS="-j 6" in a clean clone of 28b9405 with an empty build folder and the locked limits beside it: release 1.0 rebuilt with routed DEFs 0c4a3f45 (top) and 819c3199 (partition) as recorded; ECO 1 final DEF 9e512a01 with 200 cells added 0 moved 0 removed and 323 nets routed again (19 held nets released); every own check passes on the partition and both tops; unit bench passes; link_partition SIGNOFF PASS (29 passed; lock judged); guillemot_cti SIGNOFF PASS (30 passed; mutants 26 of 30 and 20 of 20); guillemot_cti_eco1 SIGNOFF FAIL on goals alone (every goal passed incl. nets_rerouted 323 of 400; the pending row of that goal had nothing under it; setup +35.7 hold +7.1 ps; 145.72 mW; IR 1.77%; mutants 27 of 30); make handoff-eco1 builds and reads back every view; 149.4 min; exit 2
2026-12-21,release_1_2_eco1,71ddbd1,guillemot_cti_eco1,signoff,,,,,,,,signoff run signoff/guillemot_cti_eco1.toml --release -j 6 on the build of run release_1_2 after the pending row went: stopped with the machine before a verdict; no result
2026-12-21,release_1_2_final,7c52bba,both,signoff,0.0357,,0.0071,0,0,48804,6670,make signoff SIGNOFF_FLAGS="-j 6" in a clean clone of 7c52bba with an empty build folder and the locked limits beside it: release 1.0 rebuilt with routed DEFs 0c4a3f45 (top) and 819c3199 (partition) as recorded; ECO 1 final DEF 9e512a01 with 200 cells added 0 moved 0 removed and 323 nets routed again; every own check passes on the partition and both tops with the figures of run release_1_2; unit bench passes; link_partition SIGNOFF PASS (29); guillemot_cti SIGNOFF PASS (30; mutants 26 of 30); guillemot_cti_eco1 SIGNOFF PASS (31; goals nets_rerouted 323 of 400 cells_added 200 cells_removed 0; frozen equiv rtl lock pass; setup +35.7 hold +7.1 ps; 145.72 mW; IR 1.77%; mutants 27 of 30); make handoff-eco1 writes and reads back every view; 138 min; exit 0
2026-12-21,ci_env_probe,7c52bba,both,early_signoff,,,,,,,,.ci/run in a fresh clone with every environment variable removed but HOME and PATH: the partition bench failed on missing cell models (FLOW_HOME unset); 377 s; exit 2; commit 0bb9f4d makes make stop at once on an unset FLOW_HOME
2026-12-21,ci_release_1_2,7c52bba,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: signoff-function bench-partition eco1-function place-partition equivalence-partition early check-floorplan all pass; 923 s; exit 0
2026-12-21,release_1_2_record,de490f6,guillemot_cti_eco1,signoff,0.0357,,0.0071,0,0,48804,6670,signoff run signoff/guillemot_cti_eco1.toml --record -j 6 on the build of run release_1_2_final (--record is refused with --release): SIGNOFF PASS with 30 checks passed and record writing ECO 1's figures to runs/signoff.csv (setup 0.035735 hold 0.007051 ns; 145.715 mW; cell area 6669.68 um2); 49 min
2026-12-21,ci_release_1_2_records,de490f6,both,early_signoff,,,,,,,,.ci/run in a fresh clone with an empty HOME: signoff-function bench-partition eco1-function place-partition equivalence-partition early check-floorplan all pass; 922 s; exit 0
2026-12-22,grade_tb_skew,0d9b2f0,both,rtl_sim,,,,,,,,"grade testbench patch (skew run 52 blocks, earliest and latest link in one quad, no bit offset) on the grade's RTL: all twelve runs pass at +period_ns=0.8316 (19.2 s) and at 0.891 (21.9 s); skew run prints 121.1 ns (129.7 ns at 0.891); seeds 3 to 10 pass; the other eleven runs' logs equal the released bench's"
2026-12-22,grade_function,9d15591,both,early_signoff,,,,,,,,"make grade-1g2-function: design and bench pass for link_partition_1g2 and guillemot_cti_1g2 (168, 112, 21 cycles at 0.8316 ns); lock failed on timing.port.against set outside the lock for shift-mode rx_data; fixed in 60a895f (shift mode keeps the released reference), lock then passes"
2026-12-22,ci_grade,60a895f,both,early_signoff,,,,,,,,".ci/run in a fresh clone with an empty HOME: signoff-function bench-partition eco1-function grade-1g2-function place-partition equivalence-partition early check-floorplan all pass; 1,051 s on a loaded machine; exit 0"
2026-12-22,grade_layout_1,60a895f,link_partition_1g2,route,0.1725,0.000,0.0180,0,0,,2985,"first grade layout, flow's extraction: clk_core +172.5 ps, rx_clk +183.2 ps, hold +18.0 ps FF; synthesized 16,838 cells; placed timing clk_core +249.2 ps, rx_clk +43.3 ps (ideal clocks); routed DEF 9ea3094d, the same from a second run"
2026-12-22,grade_layout_1,60a895f,guillemot_cti_1g2,eco,0.0002,,0.0087,0,0,,,"first grade layout: placed clk_core -226.5 ps (133 endpoints, TNS -6,385.9 ps), after the tree's repair -47.4 ps, after global route -2.9 ps, routed -7.4 ps, after the ECO stage (20 resized) +0.2 ps SS, hold +8.7 ps FF; flat func +1.4 ps SS, hold +8.7 ps FF; every own check passed; final DEF da4e11ff"
2026-12-22,grade_partition_signoff,60a895f,link_partition_1g2,signoff,0.1521,,0.0082,,0,,2985,"whole signoff run of the first layout (-j 6): 28 checks passed, record failed (runs/signoff.csv had no row); a first start was stopped because the own checks rewrote the final folder under it"
2026-12-22,grade_top_quick,60a895f,guillemot_cti_1g2,signoff,-0.0142,-0.0700,,,,,,"signoff --only slack,clocks,electrical,sdc,constrained,exceptions,power,ir,goals on the first layout: slack failed setup/func/SS -14.2 ps, 13 of 16,086 endpoints, u_partition_3/word_data[144] to u_step_writer.input_data[912] through 22 repeaters (525 ps); electrical, power, ir, sdc and constrained passed"
2026-12-22,grade_eco_margin,uncommitted,guillemot_cti_1g2,eco,-0.0025,,0.0087,,,,,"attempt 1: ECO stage repairing setup up to 25 ps: 10 resized, -2.5 ps SS after it (ECO MISS), worse than with no margin; taken out"
2026-12-22,grade_layout_5,9c8f42b,link_partition_1g2,route,0.2108,0.000,0.0156,0,0,,2991,"pins fixed at release 1.0's places (779 of 779): rx_clk +210.8 ps, clk_core +268.8 ps, hold +15.6 ps FF (flow's extraction); PHY capture SS +35.0/+385.0 ps setup at 0/350 ps insertion, +196.5 routed; final DEF 5ee89d75"
2026-12-22,grade_layout_5,9c8f42b,guillemot_cti_1g2,eco,0.0478,0.000,0.0089,0,0,,,"attempt 2: step writer's input branch clocked 44.9 ps later by two BUFx2 under u_gate_input, pins fixed at release 1.0's places (1,816 of 1,816); routed +47.8 ps SS, hold +8.9 ps FF; ECO stage resized 1 driver for slew; flat func +11.4 ps SS, hold +6.8 ps FF; clk_core skew across levels 84.6 ps, insertion 443.7 ps; every own check passed; final DEF a2f6a2d9; layouts 3 and 4 (useful skew alone, then pins placed but left movable) were stopped once the pins were seen to move"
2026-12-22,released_rebuild_1g2_flow,ee664a7,both,route,,,,,,,,"released levels rebuilt in a clean clone with the grade's flow changes (make final-top final-partition, twice: at 0792329 and with the clock structure and layout changes of 9c8f42b): partition 819c3199 and top 0c4a3f45, the release record's DEFs"
2026-12-22,grade_partition_record,9c8f42b,link_partition_1g2,signoff,0.1568,,0.0078,,,,2991,"signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc on the last layout: 9 passed; figures renewed in runs/signoff.csv (setup 0.156816, hold 0.007816 ns, 17.51 mW)"
2026-12-22,grade_top_record,9c8f42b,guillemot_cti_1g2,signoff,0.0550,,0.0093,,,,6750,"signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc on the last layout: 9 passed, slack 42 of 42 (setup 0.054972, hold 0.009345 ns); its power (79.30 mW) left out the partitions, whose own whole run on this GDS did not exist yet, so power was recorded again after it"
2026-12-22,grade_handoff,9c8f42b,both,handoff,,,,,,,,"make grade-1g2-handoff on the last layout: every view of both levels written and read back (HANDOFF TIMING and LAYOUT VIEWS PASS); hold SS/TT/FF partition +15.6/+11.6/+8.1 ps, top +17.8/+15.1/+8.9 ps in both modes; clk_core insertion 443.7 ps SS, 245.9 ps FF; ring_ready max input delay 432 ps in the hand-off SDC"
2026-12-22,grade_partition_release,49bd106,link_partition_1g2,signoff,0.1568,,0.0078,,0,,2991,"signoff run signoff/link_partition_1g2.toml --release -j 6 on the working build of the last layout (layout of 9c8f42b): SIGNOFF PASS with 29 checks passed, lock judged; mutants 1,427 s; record 18 of 18"
2026-12-22,ci_grade_records,debcb8c,both,early_signoff,,,,,,,,".ci/run in a fresh clone with an empty HOME: signoff-function bench-partition eco1-function grade-1g2-function place-partition equivalence-partition early check-floorplan all pass; 1,353 s beside a whole sign-off run; exit 0"
2026-12-22,grade_top_power,9c8f42b,guillemot_cti_1g2,signoff,,,,,,,,"signoff run --record --only power,levels after the partition's whole run on the same GDS: power 149.35 mW with each partition counted by its own run; levels pass"
2026-12-22,grade_top_release,edf8f64,guillemot_cti_1g2,signoff,0.0550,,0.0093,,,,6750,"signoff run signoff/guillemot_cti_1g2.toml --release -j 6 on the working build of the last layout: 20 checks passed (lock, placement, size, structure, grid, design, equiv, rtl, crossings, parasitics, electrical, slack, corners, coverage, lvs, routing, bench, macros, power, ir, gatesim) and none failed when it was stopped at 33 min, before drc, mutants, clocks, sdc, constrained, exceptions, goals and record, because the release run's sign-offs had begun and only one whole sign-off runs at a time"
2026-12-22,release_1_3,eb6107c,all,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=""-j 6"" in a clean clone with the locked limits beside it: DEFs equal to their records, every own check passed, five SIGNOFF PASS with the release bars (29, 30, 31, 29, 30) read on the console; the machine was replaced before the hand-off result and exit code were read, so the run's end is unknown"
2026-12-22,release_1_3_second,9756ecb,all,signoff,,,,,,,,"make signoff SIGNOFF_FLAGS=""-j 6"" in a clean clone with the locked limits beside it, 113 min: DEFs 819c3199, 0c4a3f45, 9e512a01, 5ee89d75, a2f6a2d9 as recorded; five SIGNOFF PASS (29, 30, 31, 29, 30); hand-off views of ECO 1 and the grade PASS; exit 2, since the released own checks stopped when a stamp race with ECO 1's checks laid the partition out again; logs not kept"
2026-12-22,release_1_3_final,093c1b4,all,signoff,0.0550,,0.0093,,,,,"make signoff SIGNOFF_FLAGS=""-j 6"" in a clean clone with the locked limits beside it, 111 min, exit 0: DEFs 819c3199, 0c4a3f45, 9e512a01, 5ee89d75, a2f6a2d9 as recorded; every own check passed on the released levels, ECO 1 and the grade; five SIGNOFF PASS with the release bars and lock judged (29, 30, 31, 29, 30); grade top +55.0 ps setup, +9.3 ps hold, 149.35 mW; hand-off views of ECO 1 and the grade PASS"
2026-12-22,ci_stamp_fix,46d2ed9,both,early_signoff,,,,,,,,".ci/run in a fresh clone with an empty HOME beside the release run: pass, 645 s, exit 0"
2026-12-22,spare_top_1,72e5427,both,route,0.0267,,0.0100,,0,,,"spare base, first layout, partition with the released budgets: partition clk_core +301.0 ps, rx_clk +303.6 ps; top +26.7 ps setup, +10.0 ps hold (FF); partition 10 spare clusters (260 cells), top 16 (416); top's share of the partition's clk_core port paths flat at SS, sign-off's parasitics: 572.1, 626.6, 635.7, 621.2, 634.4 ps (flow 585.0, 625.3, 629.5, 606.1, 630.4); partition SIGNOFF FAIL on record alone (28 passed); top sign-off timing read one pin at 323.7 ps of slew"
2026-12-22,spare_layout_2,4f9f53a,both,route,0.0110,,0.0101,,0,,,"budgets from the top (600 to 670 ps) and the top's spares thinned to 13 clusters (338 cells): partition +0.9 ps in the flow, sign-off +10.1 ps setup, +8.3 ps hold; top clk_core +11.0 ps, but its layout bound on core_rst_n missed by 50.2 ps (591 ps inside partition 0) and the flat shift check by 18.1 ps; scan and floorplan checks counted the spare flops as unchained (fixed in the checks)"
2026-12-22,spare_layout_3,8650d8f,link_partition,route,,,,38,19,,,"partition core_rst_n bounded to 480 ps in its layout: 583 hold buffers, global route left an overflow of 38 and detailed routing stopped at 19 violations at the deskew buffers' pins; top not laid out"
2026-12-22,spare_layout_4,ce5dfc1,both,route,-0.0021,,0.0025,,0,,,"core_rst_n bound 540 ps: partition routed clean, -2.1 ps in the flow, sign-off +13.9 ps setup and +8.6 ps hold but three pins at 364 ps of slew (limit 320); top +47.9 ps, path delay +86.8 ps"
2026-12-22,spare_layout_5,ce5dfc1,link_partition,eco,,,,,3,,,"an ECO stage on the routed partition: it resized the slew drivers, and its detailed route left three shorts at the deskew buffers' pins; stopped"
2026-12-22,spare_layout_6,43b8522,link_partition,eco,-0.0005,,0.0017,,0,,,"slew and load repaired to 90% at every stage of the partition: routed clean with no slew miss; the ECO stage resized two cells and stopped at -0.5 ps on word_data at the 670 ps budget"
2026-12-22,spare_layout_7,43b8522,both,eco,0.0178,,0.0058,,0,,,"word outputs budgeted at 660 ps: partition +4.3 ps, top +17.8 ps, hold +5.8 ps (FF); own checks: port shares missed (control inputs 596.4 ps flow, 611.4 with the gap, budget 600) and flat func setup -1.5 ps from ring_ready; partition SIGNOFF PASS (28 checks) in a run with --record"
2026-12-22,eco2_layout_1,7e82b11,guillemot_cti,eco2,-0.0502,,0.0100,,0,,,"ECO 2 on base spare_layout_2: 17 spares, 22 nets routed again in the held route with no violation, 0 cells added, removed, moved or resized; ECO2 MISS on the base's core_rst_n bound alone"
2026-12-22,eco2_layout_2,43b8522,guillemot_cti,eco2,0.0167,,0.0058,,0,,,"ECO 2 on base spare_layout_7: counter from cluster 09, 21 nets routed again, clean; base laid out again after it"
2026-12-22,spare_layout_8,2be7305,both,eco,0.0386,,0.0095,,0,,,"control inputs budgeted at 630 ps, ring_ready 20 ps tighter in the top's layout: partition +7.1 ps setup, +9.3 ps hold (FF), ECO nothing to fix; top +38.6 ps, +9.5 ps, one driver resized; every own check passed (spare_checks): spare map 18.8 and 41.4 um, shares 592.3, 609.7, 581.9, 585.9, 579.0 ps with the 15 ps gap, flat func +20.3 ps (SS), hold +8.8 ps (FF)"
2026-12-22,eco2_layout,2be7305,guillemot_cti,eco2,0.0386,,0.0096,,0,,,"ECO 2 on the final base: counter from cluster 06, gates from cluster 09, 17 spares, 22 nets routed again, 0 cells added, removed, moved or resized, no router, antenna or wiring fault; every own check passed (eco2_checks)"
2026-12-22,eco2_benches,7e82b11,guillemot_cti,bench,,,,,,,,"extended resets run fails on the base's RTL (SCRATCH reads the written value after ERROR, 0.2 ns pulse at 0.125 ns) and passes on ECO 2's with all 12 runs; reset window sweep fails on the base in functional mode (113 writes at 95 of 192 points) and passes on ECO 2 in both modes (1,281 and 450 writes)"
2026-12-22,eco2_window_hold_lengths,uncommitted,guillemot_cti,bench,,,,,,,,"scratch copies of the register file with other hold lengths under the reset window sweep: 8 to 21 cycles pass, 6 and 7 fail at the lower end, 22 and 24 hang at the upper end; a hold without the test-mode qualification fails the test-mode sweep (54 writes)"
2026-12-22,eco2_netlist_benches,2be7305,guillemot_cti,bench,,,,,,,,"extended resets run on the final netlists with delay-free cell models: fails on the base's top and partition at 13183.8 ns as on the RTL (67 s), passes on ECO 2's top (122 s)"
2026-12-22,spare_partition_signoff,2be7305,link_partition,signoff,0.0125,,0.0091,,,,,"signoff run signoff/link_partition_spare.toml --record on spare_layout_8: SIGNOFF PASS, 28 checks, 16.78 mW; figures written to runs/signoff.csv"
2026-12-22,spare_handoff,2be7305,both,handoff,,,,,,,,"make spare-handoff: HANDOFF TIMING and LAYOUT VIEWS PASS for both levels; hold at SS, TT, FF: partition +27.9, +16.1, +7.8 ps; top +26.0, +16.8, +8.8 ps"
2026-12-22,eco2_handoff,2be7305,guillemot_cti,handoff,,,,,,,,"make eco2-handoff: views of the base's partition and ECO 2's top written and read back, PASS; top hold +26.0, +16.8, +8.9 ps"
2026-12-22,ci_spare_eco2,5fcb70e,both,early_signoff,,,,,,,,".ci/run in a fresh clone with an empty HOME, with the spare base's and ECO 2's function checks and ECO 2's benches on ECO 2 and on the base: pass, 842 s, exit 0"
2026-12-22,spare_top_signoff,2be7305,guillemot_cti,signoff,,,,,,,,"top's share of the partition's clk_core port groups on the final top, flat at SS in the parasitics of its sign-off run: 570.4, 583.2, 573.1, 565.6, 571.7 ps against budgets of 630, 660, 660, 660, 670 ps"
