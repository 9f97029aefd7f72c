# READ
# The top is read flat, both levels with their own parasitics, so that the
# insertion counts from the top's ports through the partitions' trees.
source [file dirname [info script]]/read_flat.tcl
read_flat_parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
set corner $::env(CHECK_CORNER)

# INSERTION BY CLOCK PORT
# Arrival at the active edge of every register clock pin, without the edge
# time: early for the least, late for the mean and the most. The top's own
# registers and the partitions' are also listed apart, since the port budgets
# count from the top's own. Macro clock pins are listed apart too, because
# they are clocked 40 to 50 ps ahead on purpose.
proc arrivals {pin half} {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[regexp {^(SDFL|DFFL|DLL)} $cell]} {
    return [list [expr {[get_property $pin arrival_min_fall] - $half}] \
      [expr {[get_property $pin arrival_max_fall] - $half}]]
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc summary {values} {
  set early [lmap value $values {lindex $value 0}]
  set late [lmap value $values {lindex $value 1}]
  return [format "%5d  %7.1f  %7.1f  %7.1f" [llength $values] [tcl::mathfunc::min {*}$early] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}

puts "CLOCK INSERTION $corner (ps): sinks, least early, mean late, most late"
set missing 0
foreach port {clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 hclk} {
  set clock [get_clocks $port]
  set half [expr {[get_property $clock period] / 2.0}]
  set registers {}
  set own {}
  set inside {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    set arrival [arrivals $pin $half]
    if {[string match fakeregfile_* $cell]} {
      lappend macros $arrival
      continue
    }
    lappend registers $arrival
    if {[string match u_partition_* [get_full_name $pin]]} {
      lappend inside $arrival
    } else {
      lappend own $arrival
    }
  }
  if {[llength $registers] == 0} {
    puts "no register on $port"
    incr missing
    continue
  }
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $port $corner \
    [tcl::mathfunc::max {*}[lmap value $registers {lindex $value 1}]]]
  puts [format "  %-9s registers %s" $port [summary $registers]]
  if {[llength $own] > 0 && [llength $inside] > 0} {
    puts [format "  %-9s top       %s" $port [summary $own]]
    puts [format "  %-9s partition %s" $port [summary $inside]]
  }
  if {[llength $macros] > 0} {
    puts [format "  %-9s macros    %s" $port [summary $macros]]
  }
}
if {$missing > 0} {
  puts "CLOCK INSERTION FAIL: $missing ports without registers"
  exit 1
}
