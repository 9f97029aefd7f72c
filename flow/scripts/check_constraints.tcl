# SDC READ
# The SDC is read again with the log captured. Any warning (an object that
# matches nothing, a command that fails) stops the flow, because the reader
# itself only warns.
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(LEVEL_SDC)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_failed || [regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_log finding]} {
  puts $sdc_log
  utl::error FLW 951 "The SDC does not read cleanly: [expr {$read_failed ? $message : $finding}]"
}

# CONSTRAINT GAPS
# check_setup only warns, so its report goes to a file and any line in it
# stops the flow. The first timing update also reports arcs that the fast
# library lacks (STA-1122), which are no constraint gap and are left out.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set channel [open $report]
set findings [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {STA-1122|^\s*$}]
close $channel
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  utl::error FLW 952 "check_setup found constraint gaps, see $report"
}
puts "Constraint check: SDC read cleanly, check_setup clean"
