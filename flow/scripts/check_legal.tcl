# PLACEMENT LEGALITY
set report $::env(REPORTS_DIR)/check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $report} message]} {
  utl::error FLW 961 "Illegal placement, see $report: $message"
}
if {[file exists $report] && [file size $report] > 0} {
  utl::error FLW 962 "Illegal placement, see $report"
}
puts "Placement check: legal"
