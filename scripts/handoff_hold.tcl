# LIBRARIES
set mode $::env(HANDOFF_MODE)
source [file dirname [info script]]/handoff_libraries.tcl

# DESIGN AND PARASITICS
read_db $::env(HANDOFF_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode is read from the hand-off copy of the constraints, so that the
# copy is tried as well. Its port budgets refer to the built trees.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HANDOFF_FLAT_SDC)]} {
  write_sdc $::env(HANDOFF_FLAT_SDC)
}

# WORST HOLD SLACK BY CLOCK
# The worst path of each group counts for the clock that captures it.
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {[dict size $worst] == 0} {
  puts "HOLD SLACK FAIL ($mode $corner): no path was timed"
  exit 1
}

set failed 0
set lowest ""
foreach name [lsort [dict keys $worst]] {
  lassign [dict get $worst $name] slack start end
  puts [format "FIGURE hold_slack_%s_%s_%s_%s_ps %.1f" $level $mode $corner $name $slack]
  if {$lowest eq "" || $slack < $lowest} {
    set lowest $slack
    set lowest_path "$start to $end"
  }
  if {$slack < 0} {
    incr failed
  }
}
puts [format "FIGURE hold_slack_%s_%s_%s_ps %.1f" $level $mode $corner $lowest]
puts "  worst path $lowest_path"
if {$failed > 0} {
  puts "HOLD SLACK FAIL ($mode $corner): $failed clocks negative"
  exit 1
}
puts "HOLD SLACK PASS ($mode $corner)"
