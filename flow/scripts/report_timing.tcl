# SLOW CORNER LIBRARIES
# One corner in the session, so every figure is the slow corner's own.
set corner slow
source [file dirname [info script]]/read_corner.tcl
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}

# DESIGN
read_db $::env(DESIGN_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# REPORTS
set report_dir $::env(REPORT_DIR)
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -group_path_count 10 -to [all_registers -clock $name -data_pins] \
    -format end > $report_dir/endpoints_$name.rpt
  report_checks -path_delay max -group_path_count 3 -to [all_registers -clock $name -data_pins] \
    -fields {fanout cap slew} -digits 1 > $report_dir/worst_$name.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
