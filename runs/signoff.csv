name,figure,value
guillemot_cti,bench_event_latency_cycles,21
guillemot_cti,bench_event_period_cycles,168
guillemot_cti,bench_readout_cycles,112
guillemot_cti,cell_area_um2,6643.61
guillemot_cti,core_area_um2,77970.6
guillemot_cti,die_area_um2,79424.8
guillemot_cti,excepted_endpoints,1366
guillemot_cti,exceptions,14
guillemot_cti,hold_slack_ns,0.007053
guillemot_cti,max_delays_ns,0.891
guillemot_cti,period_ns,0.891
guillemot_cti,power_mw,145.652
guillemot_cti,setup_slack_ns,0.036731
guillemot_cti,synth_cells,22156
guillemot_cti,timed_endpoints,33301
guillemot_cti,wire_length_um,704811
guillemot_cti_1g2,bench_event_latency_cycles,21
guillemot_cti_1g2,bench_event_period_cycles,168
guillemot_cti_1g2,bench_readout_cycles,112
guillemot_cti_1g2,cell_area_um2,6749.69
guillemot_cti_1g2,core_area_um2,77970.6
guillemot_cti_1g2,die_area_um2,79424.8
guillemot_cti_1g2,excepted_endpoints,1402
guillemot_cti_1g2,exceptions,14
guillemot_cti_1g2,hold_slack_ns,0.009345
guillemot_cti_1g2,max_delays_ns,0.8316
guillemot_cti_1g2,period_ns,0.8316
guillemot_cti_1g2,power_mw,149.349
guillemot_cti_1g2,setup_slack_ns,0.054972
guillemot_cti_1g2,synth_cells,22309
guillemot_cti_1g2,timed_endpoints,33437
guillemot_cti_1g2,wire_length_um,713935
guillemot_cti_eco1,bench_event_latency_cycles,21
guillemot_cti_eco1,bench_event_period_cycles,168
guillemot_cti_eco1,bench_readout_cycles,112
guillemot_cti_eco1,cell_area_um2,6669.68
guillemot_cti_eco1,core_area_um2,77970.6
guillemot_cti_eco1,die_area_um2,79424.8
guillemot_cti_eco1,excepted_endpoints,1402
guillemot_cti_eco1,exceptions,14
guillemot_cti_eco1,hold_slack_ns,0.007051
guillemot_cti_eco1,max_delays_ns,0.891
guillemot_cti_eco1,period_ns,0.891
guillemot_cti_eco1,power_mw,145.715
guillemot_cti_eco1,setup_slack_ns,0.035735
guillemot_cti_eco1,synth_cells,22498
guillemot_cti_eco1,timed_endpoints,33437
guillemot_cti_eco1,wire_length_um,708057
guillemot_cti_eco2,bench_event_latency_cycles,21
guillemot_cti_eco2,bench_event_period_cycles,168
guillemot_cti_eco2,bench_readout_cycles,112
guillemot_cti_eco2,cell_area_um2,7154.86
guillemot_cti_eco2,core_area_um2,77970.6
guillemot_cti_eco2,die_area_um2,79424.8
guillemot_cti_eco2,excepted_endpoints,1426
guillemot_cti_eco2,exceptions,14
guillemot_cti_eco2,hold_slack_ns,0.009136
guillemot_cti_eco2,max_delays_ns,0.891
guillemot_cti_eco2,period_ns,0.891
guillemot_cti_eco2,power_mw,145.6
guillemot_cti_eco2,setup_slack_ns,0.052672
guillemot_cti_eco2,synth_cells,22337
guillemot_cti_eco2,timed_endpoints,33477
guillemot_cti_eco2,wire_length_um,726161
guillemot_cti_spare,bench_event_latency_cycles,21
guillemot_cti_spare,bench_event_period_cycles,168
guillemot_cti_spare,bench_readout_cycles,112
guillemot_cti_spare,cell_area_um2,7154.86
guillemot_cti_spare,core_area_um2,77970.6
guillemot_cti_spare,die_area_um2,79424.8
guillemot_cti_spare,excepted_endpoints,1418
guillemot_cti_spare,exceptions,14
guillemot_cti_spare,hold_slack_ns,0.009137
guillemot_cti_spare,max_delays_ns,0.891
guillemot_cti_spare,period_ns,0.891
guillemot_cti_spare,power_mw,145.599
guillemot_cti_spare,setup_slack_ns,0.052669
guillemot_cti_spare,synth_cells,22333
guillemot_cti_spare,timed_endpoints,33469
guillemot_cti_spare,wire_length_um,725940
link_partition,bench_event_latency_cycles,21
link_partition,bench_event_period_cycles,168
link_partition,bench_readout_cycles,112
link_partition,cell_area_um2,3010.86
link_partition,core_area_um2,6878.14
link_partition,die_area_um2,7263.29
link_partition,excepted_endpoints,5676
link_partition,exceptions,8
link_partition,hold_slack_ns,0.008504
link_partition,max_delays_ns,0.891
link_partition,period_ns,0.891
link_partition,power_mw,16.9875
link_partition,setup_slack_ns,0.078374
link_partition,synth_cells,16858
link_partition,timed_endpoints,17132
link_partition,wire_length_um,107506
link_partition_1g2,bench_event_latency_cycles,21
link_partition_1g2,bench_event_period_cycles,168
link_partition_1g2,bench_readout_cycles,112
link_partition_1g2,cell_area_um2,2990.87
link_partition_1g2,core_area_um2,6878.14
link_partition_1g2,die_area_um2,7263.29
link_partition_1g2,excepted_endpoints,5676
link_partition_1g2,exceptions,8
link_partition_1g2,hold_slack_ns,0.007816
link_partition_1g2,max_delays_ns,0.8316
link_partition_1g2,period_ns,0.8316
link_partition_1g2,power_mw,17.5109
link_partition_1g2,setup_slack_ns,0.156816
link_partition_1g2,synth_cells,16834
link_partition_1g2,timed_endpoints,17132
link_partition_1g2,wire_length_um,104710
link_partition_spare,bench_event_latency_cycles,21
link_partition_spare,bench_event_period_cycles,168
link_partition_spare,bench_readout_cycles,112
link_partition_spare,cell_area_um2,3016.4
link_partition_spare,core_area_um2,6878.14
link_partition_spare,die_area_um2,7263.29
link_partition_spare,excepted_endpoints,5676
link_partition_spare,exceptions,8
link_partition_spare,hold_slack_ns,0.009096
link_partition_spare,max_delays_ns,0.891
link_partition_spare,period_ns,0.891
link_partition_spare,power_mw,16.779
link_partition_spare,setup_slack_ns,0.012477
link_partition_spare,synth_cells,16876
link_partition_spare,timed_endpoints,17132
link_partition_spare,wire_length_um,105373
