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
# Worst paths are listed by capture clock, so the bounded crossings and
# resets of the asynchronous group do not hide the register paths.
set report_dir $::env(REPORT_DIR)
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -group_path_count 10 -path_group $name \
    -format end > $report_dir/endpoints_$name.rpt
  report_checks -path_delay max -group_path_count 3 -path_group $name \
    -fields {fanout cap slew} -digits 1 > $report_dir/worst_$name.rpt
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $report_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 > $report_dir/worst_hold.rpt

# SLACK BY PATH GROUP
# Register paths fall in the group of their capture clock, and paths under
# set_max_delay (test pins, resets, crossings) in the path delay group.
proc group_slack {group} {
  with_output_to_variable worst_report {
    report_checks -path_delay max -path_group [list $group] -group_path_count 1 -format end
  }
  with_output_to_variable failing_report {
    report_checks -path_delay max -path_group [list $group] -group_path_count 100000 \
      -slack_max 0 -format end
  }
  set worst ""
  regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $worst_report -> worst
  set total 0.0
  set failing 0
  foreach slack [regexp -all -inline {\S+(?= \(VIOLATED\))} $failing_report] {
    set total [expr {$total + $slack}]
    incr failing
  }
  puts [format "%-12s %10s %10.1f %8d" $group $worst $total $failing]
}

puts [format "%-12s %10s %10s %8s" group "wns (ps)" "tns (ps)" failing]
foreach clock [all_clocks] {
  group_slack [get_name $clock]
}
group_slack "path delay"

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
