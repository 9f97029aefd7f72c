source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
source $::env(LAYOUT_DIR)/scripts/scan_common.tcl
source $::env(ECO1_ROUTER_HOOKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco2_worst_slack {delay} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -$delay -corner $corner])}]
  }
  return $worst
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO2 %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  puts "ECO2 $label: $misses pins over their slew, capacitance or fanout limits"
  return $misses
}

report_state before
set start_setup [eco2_worst_slack max]
set start_hold [eco2_worst_slack min]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# OBJECTS BY QUERY
proc single_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO2: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Every copy of a net through buffers, with the place of its driver
proc buffered_copies {net} {
  set copies {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend copies [list $net [center $inst]]
      } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $copies
}

proc nearest_copy {copies point} {
  return [lindex [lsort -real -index 1 [lmap copy $copies {
    list [lindex $copy 0] [distance [lindex $copy 1] $point]
  }]] 0 0]
}

# The edge detector's register, the synchronized core reset (high when the
# core runs) and the static test_mode behind its port buffer
set request_last [single_inst {^u_core_registers\.request_last\$}]
set reset_net [pin_net [single_inst {^u_core_reset\.u_bypass$}] Y]
set test_copies [buffered_copies [[$block findBTerm test_mode] getNet]]

# SPARE CLUSTERS
# A cluster's place is the mean of its cells, and its clock that of its
# flops. A spare is free while every input is on the cluster's tie net.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+?)_\d+$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster $inst
  }
}
proc cluster_place {cluster} {
  set xs 0
  set ys 0
  set cells [dict get $::clusters $cluster]
  foreach inst $cells {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}]]
}
proc cluster_clock {cluster} {
  foreach inst [dict get $::clusters $cluster] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      return [::scan_common::clock_root [$inst findITerm CLK]]
    }
  }
  return ""
}
proc tie_net {cluster} {
  return [pin_net [$::block findInst spare_${cluster}_tie] L]
}
proc is_free {inst cluster} {
  set tie [tie_net $cluster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie} {
      return 0
    }
  }
  return 1
}
proc nearest_cluster {point {clock ""}} {
  set best ""
  dict for {cluster cells} $::clusters {
    if {$clock ne "" && [cluster_clock $cluster] ne $clock} {
      continue
    }
    set d [distance [cluster_place $cluster] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $cluster
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "ECO2: no spare cluster on $clock"
  }
  return $best
}

# Takes a free spare of a kind from a cluster and joins its pins: pins is a
# list of pin and net name. A net of that name is made where it is new.
set touched [dict create]
set used {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc use_spare {cluster kind pins} {
  foreach inst [dict get $::clusters $cluster] {
    if {![string match "spare_${cluster}_${kind}_*" [$inst getName]] || ![is_free $inst $cluster]
        || [lsearch -exact $::used $inst] >= 0} {
      continue
    }
    lappend ::used $inst
    $inst setDoNotTouch 0
    touch [tie_net $cluster]
    [tie_net $cluster] setDoNotTouch 0
    foreach {pin name} $pins {
      set net [net_named $name]
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    [tie_net $cluster] setDoNotTouch 1
    puts [format "ECO2 spare %s (%s) at %s" [$inst getName] [[$inst getMaster] getName] [cluster_place $cluster]]
    return $inst
  }
  error "ECO2: no free $kind left in spare cluster $cluster"
}

# HOLD COUNTER
# reset_hold counts from 0 after the core reset and stops at 15. Its flops
# give only QN, so each stores its bit inverted: D takes the OAI21 of the
# bit's toggle or the full count, with the reset, and QN is the bit.
set here [center $request_last]
set counter [nearest_cluster $here clk_core]
set gates [nearest_cluster $here]
puts "ECO2: counter from spare cluster $counter on [cluster_clock $counter], hold gates from cluster $gates"

set test_net [nearest_copy $test_copies [cluster_place $gates]]
for {set bit 0} {$bit < 4} {incr bit} {
  use_spare $counter sdfhx1 [list D eco2_reset_hold_next_n_$bit]
  set flop [lindex $used end]
  set qn [net_named eco2_reset_hold_$bit]
  [$flop findITerm QN] connect $qn
  touch $qn
}
use_spare $counter invx2 {A eco2_reset_hold_0 Y eco2_reset_hold_flip_0}
use_spare $counter xor2x1 {A eco2_reset_hold_1 B eco2_reset_hold_0 Y eco2_reset_hold_flip_1}
use_spare $counter and2x2 {A eco2_reset_hold_0 B eco2_reset_hold_1 Y eco2_reset_hold_carry_2}
use_spare $counter xor2x1 {A eco2_reset_hold_2 B eco2_reset_hold_carry_2 Y eco2_reset_hold_flip_2}
use_spare $counter and2x2 {A eco2_reset_hold_carry_2 B eco2_reset_hold_2 Y eco2_reset_hold_carry_3}
use_spare $counter xor2x1 {A eco2_reset_hold_3 B eco2_reset_hold_carry_3 Y eco2_reset_hold_flip_3}
use_spare $counter and2x2 {A eco2_reset_hold_carry_3 B eco2_reset_hold_3 Y eco2_reset_hold_full}
for {set bit 0} {$bit < 4} {incr bit} {
  use_spare $counter oai21x1 [list A1 eco2_reset_hold_flip_$bit A2 eco2_reset_hold_full \
    B [$reset_net getName] Y eco2_reset_hold_next_n_$bit]
}

# HOLD OF THE EDGE DETECTOR
# In functional mode request_last loads 1 until the count is full.
set old_d [pin_net $request_last D]
use_spare $gates nor2x1 [list A eco2_reset_hold_full B [$test_net getName] Y eco2_hold]
[$request_last findITerm D] disconnect
touch $old_d
use_spare $gates or2x2 [list A [$old_d getName] B eco2_hold Y eco2_request_last_next]
[$request_last findITerm D] connect [net_named eco2_request_last_next]

# Every net with a new pin must have exactly one driver.
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "ECO2: net $name has $drivers drivers"
  }
}
puts "ECO2: [llength $used] spares used, [dict size $touched] nets touched"

# ROUTING
# Every touched net loses its wires and is routed again in a scratch session
# that holds every other net's wires as special wires (eco1_held_route.tcl,
# ECO 1's held route, which takes its inputs from the environment). Where it
# releases held nets at its violations, they are routed again and counted.
# The routed nets' wires are read back from its DEF word by word.
proc def_net_words {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set entries [dict create]
  set channel [open $file]
  set in_nets 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "-"} {
      set current [lindex $words 1]
      if {![dict exists $wanted $current]} {
        set current ""
      }
    }
    if {$current ne ""} {
      dict lappend entries $current {*}$words
    }
    if {[lindex $words end] eq ";"} {
      set current ""
    }
  }
  close $channel
  return $entries
}

# Builds a net's wire from the words of its DEF entry: each path on its
# layer, with the net's non-default rule unless the path is tapered, its
# points, patches and vias.
proc encode_wire {net words} {
  set tech [[ord::get_db] getTech]
  set ndr [$net getNonDefaultRule]
  set start [lsearch -exact $words ROUTED]
  if {$start < 1 || [lindex $words [expr {$start - 1}]] ne "+"} {
    error "ECO2: [$net getName] has no wire in the held route"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set i [expr {$start + 1}]
  set new_path 1
  set last_x ""
  set last_y ""
  while {$i < [llength $words]} {
    set word [lindex $words $i]
    if {$new_path} {
      set layer [$tech findLayer $word]
      if {$layer eq "NULL"} {
        error "ECO2: no layer $word in the held route of [$net getName]"
      }
      incr i
      set taper [expr {[lindex $words $i] eq "TAPER"}]
      if {$taper} {
        incr i
      }
      if {$ndr ne "NULL" && !$taper} {
        $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set new_path 0
    } elseif {$word eq "("} {
      set close [lsearch -start $i -exact $words ")"]
      lassign [lrange $words [expr {$i + 1}] [expr {$close - 1}]] x y extension
      if {$x eq "*"} {
        set x $last_x
      }
      if {$y eq "*"} {
        set y $last_y
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set last_x $x
      set last_y $y
      set i [expr {$close + 1}]
    } elseif {$word eq "NEW"} {
      set new_path 1
      incr i
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr i 7
    } elseif {$word eq ";" || $word eq "+"} {
      break
    } else {
      set via [$tech findVia $word]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$::block findVia $word]
        if {$via eq "NULL"} {
          error "ECO2: no via $word in this database for [$net getName]"
        }
        $encoder addVia $via
      }
      incr i
    }
  }
  $encoder end
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set stem $::env(RESULTS_DIR)/6_0_eco2_held
write_def $stem.def
set file [open $stem.nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set ::env(ECO1_HELD_DEF) $stem.def
set ::env(ECO1_HELD_NETS) $stem.nets
set ::env(ECO1_HELD_OUT) ${stem}_routed.def
set ::env(ECO1_HELD_DRC) $::env(REPORTS_DIR)/eco2_held.drc.rpt
set ::env(ECO1_HELD_RELEASED) $stem.released
set log $::env(LOG_DIR)/6_0_eco2_held.log
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(LAYOUT_DIR)/scripts/eco1_held_route.tcl > $log 2>@1} message]} {
  puts "ECO2 MISS: the held route stopped ($message); see $log"
  exit 1
}
set file [open $::env(ECO1_HELD_DRC)]
set held_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set file [open $stem.released]
set released [split [string trim [read $file]] "\n"]
close $file
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: the held route released $name, which this database does not have"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name $net
}
set entries [def_net_words ${stem}_routed.def [dict keys $touched]]
dict for {name net} $touched {
  if {![dict exists $entries $name]} {
    error "ECO2: $name is not in the held route's DEF"
  }
  encode_wire $net [dict get $entries $name]
}
puts "ECO2 held route: [dict size $touched] nets routed, [llength $released] of them released at violations, $held_violations violations left"

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco2.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco2.spef
}
set misses [report_state routed]
set end_lines {}
set worst_end_setup 1e9
set worst_end_hold 1e9
set ends {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D}} {
      continue
    }
    lappend ends $iterm
  }
}
lappend ends [$request_last findITerm D]
foreach iterm $ends {
  set pin [sta::db_to_sta_pin $iterm]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_end_setup [expr {min($worst_end_setup, $setup)}]
  set worst_end_hold [expr {min($worst_end_hold, $hold)}]
  lappend end_lines [format "  %s/%s setup %.1f ps, hold %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $setup $hold]
}
puts [format "ECO2 ends changed: %d, worst setup %.1f ps, worst hold %.1f ps" [llength $ends] $worst_end_setup $worst_end_hold]
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# READING THE ROUTE
drt::check_drc -output_file $::env(REPORTS_DIR)/eco2_drc.rpt
set file [open $::env(REPORTS_DIR)/eco2_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas]
set faults [eco1_wiring_faults]
puts "ECO2 route check: $violations router violations, $antennas antenna violations, $faults wiring faults"

proc wire_length {net} {
  set length 0
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact $layers $layer] < 0} {
        lappend layers $layer
      }
    }
  }
  return [list $length [lsort $layers]]
}

# REPORT
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set file [open $::env(REPORTS_DIR)/eco2.rpt w]
puts $file [format "setup before %.1f ps, after %.1f ps" $start_setup [eco2_worst_slack max]]
puts $file [format "hold before %.1f ps, after %.1f ps" $start_hold [eco2_worst_slack min]]
puts $file "cells added [llength $added]"
puts $file "cells removed $removed"
puts $file "cells moved [llength $moved]"
puts $file "cells resized [llength $resized]"
puts $file "nets rerouted [dict size $touched]"
puts $file "route check $violations router violations, $antennas antenna violations, $faults wiring faults"
puts $file "spares used"
foreach inst $used {
  puts $file "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "ends changed, slack at the worse corner"
foreach line $end_lines {
  puts $file $line
}
puts $file "nets routed again, length and layers"
foreach name [lsort [dict keys $touched]] {
  lassign [wire_length [dict get $touched $name]] length layers
  puts $file [format "  %s %.1f um %s" $name [expr {$length / double($dbu)}] [join $layers ","]]
}
close $file
puts "ECO2: [llength $added] cells added, $removed removed, [llength $moved] moved, [llength $resized] resized, [dict size $touched] nets rerouted"
if {$misses > 0 || [eco2_worst_slack max] < 0 || [eco2_worst_slack min] < 0 || [llength $added] > 0 || $removed > 0
    || [llength $moved] > 0 || [llength $resized] > 0 || [dict size $touched] > 100
    || $violations > 0 || $antennas > 0 || $faults > 0} {
  puts [format "ECO2 MISS: %d limit pins, setup %.1f ps, hold %.1f ps, %d added, %d removed, %d moved, %d resized, %d nets rerouted, %d router violations, %d antenna violations, %d wiring faults" \
    $misses [eco2_worst_slack max] [eco2_worst_slack min] [llength $added] $removed [llength $moved] [llength $resized] \
    [dict size $touched] $violations $antennas $faults]
  exit 1
}
