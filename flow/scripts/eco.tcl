source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/eco.rpt

# PARASITICS OF THE ROUTED DESIGN
# The routed database comes with the parasitics that the final report
# extracted, read once for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  puts "ECO $label: [limit_misses] pins over their slew, capacitance or fanout limits"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}


# STRONGER DRIVERS
# Sign-off extracts its own parasitics, and read the routed top's worst slew
# 4% above this extraction. Every net with a pin over ECO_SLEW_SHARE of the
# slew limit, or over its capacitance limit, gets the smallest stronger
# driver of the same function that brings it under. Only the driver's cell
# changes, so the net keeps its route up to the driver's pins.
set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * $::env(ECO_SLEW_SHARE)}] [current_design]

proc pins_over {} {
  set pins {}
  foreach type {max_slew max_capacitance} {
    with_output_to_variable text {
      report_check_types -$type -violators
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc net_slew_ok {net} {
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin slew_max] > $::env(ECO_SLEW_LIMIT) * $::env(ECO_SLEW_SHARE)} {
      return 0
    }
  }
  return 1
}

proc stronger_cells {master} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> prefix size fast suffix]} {
    return {}
  }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      set usable [regexp "^${prefix}(\\d+)f?${suffix}\$" $name -> other]
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && $other > $size} {
        lappend found [list $other $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc eco_worst_slack {delay} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -$delay -corner $corner])}]
  }
  return $worst
}

report_state before
set before [cell_snapshot]
set drivers {}
foreach name [pins_over] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      lappend drivers [[$candidate getInst] getName]
    }
  }
}
set drivers [lsort -unique $drivers]
puts "ECO: [llength $drivers] drivers of nets over the margins"
foreach name $drivers {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach cell [stronger_cells [[$inst getMaster] getName]] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[net_slew_ok $net]} {
      break
    }
  }
}
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]

# TIMING
# Setup and hold are repaired only where they miss. Pins are not swapped and
# logic is not rebuilt, so the netlist differs from the routed one only by
# sizes and buffers.
remove_fillers
global_route -start_incremental
if {[eco_worst_slack max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
if {[eco_worst_slack min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
}

set changed {}
set added 0
set resized 0
dict for {name cell} [cell_snapshot] {
  if {![dict exists $before $name]} {
    lappend changed $name
    incr added
  } elseif {[lindex $cell 0] ne [lindex [dict get $before $name] 0]} {
    lappend changed $name
    incr resized
  }
}
if {[llength $changed] == 0} {
  puts "ECO: nothing to fix, the routed database is left as it was"
  exit 0
}

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked while
# the placer makes room.
set changed [lsort $changed]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTING
# Every net on a new, resized or moved cell loses its wires and is routed
# again from the incremental global routes.
set rerouted [dict create]
set moved 0
foreach name $changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name cell} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact -sorted $changed $name] >= 0} {
    continue
  }
  if {[lrange $cell 1 2] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# EXTRACTION AND CHECK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_state after
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set file [open $report_file w]
puts $file "cells added $added"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "nets rerouted [dict size $rerouted]"
foreach name $changed {
  set inst [$block findInst $name]
  puts $file "  $name [[$inst getMaster] getName]"
}
close $file
puts "ECO: $added cells added, $resized resized, [dict size $rerouted] nets rerouted"

set misses [limit_misses]
if {$misses > 0 || [eco_worst_slack max] < 0 || [eco_worst_slack min] < 0} {
  puts [format "ECO MISS: %d limit pins, setup %.1f ps, hold %.1f ps" $misses [eco_worst_slack max] [eco_worst_slack min]]
  exit 1
}
