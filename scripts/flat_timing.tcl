source [file dirname [info script]]/read_flat.tcl
set mode $::env(FLAT_MODE)

# CONSTRAINTS
# Placed netlists have no clock trees yet, so they are timed with ideal
# clocks. The port budgets then count from the clock ports.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set ::clock_tree_built [expr {!$ideal}]
read_flat_parasitics
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks"
}

# WORST SLACK BY CLOCK
# The worst path of every path group is taken, and each counts for the
# clock that captures it.
set failed 0
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "max_delay" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] slack start end
    puts [format "FIGURE %s_slack_%s_%s_%s_ps %.1f" $check $mode $corner $name $slack]
    if {$slack < 0} {
      incr failed
      puts "  $start to $end"
    }
  }
}

if {$failed > 0} {
  puts "FLAT TIMING FAIL ($mode $corner): $failed negative"
  exit 1
}
puts "FLAT TIMING PASS ($mode $corner)"
