# SLACK AT EACH CORNER
# The stock report reads the extracted parasitics once, for one corner. Each
# corner reads them again here, so the fast-corner hold is the one that
# sign-off will see.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/final_corners.rpt
foreach corner $::env(CORNERS) {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
}
foreach corner $::env(CORNERS) {
  puts "LIMITS $corner"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
}
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
