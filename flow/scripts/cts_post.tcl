# MACRO CLOCK GATES ON THE REGISTER TREE
# Each gate is hung on the branch of the registers that talk to its macros:
# a write gate on that of the registers feeding the write port, a read gate on
# that of the registers capturing the read data. It starts one level above
# their leaves and climbs until the macros lead their flops by the wanted
# time, which gives the hold margin that the register file inputs need. The
# level whose lead comes nearest that window is kept.
set db [ord::get_db]
set block [ord::get_db_block]
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set lead_max $::env(MACRO_CLOCK_LEAD_MAX)
set gate_master [$db findMaster $::env(MACRO_CLOCK_GATE_CELL)]
set macro_buffer $::env(MACRO_CLOCK_BUFFER_CELL)
set macro_buffer_first [lindex $macro_buffer 0]

proc register {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && ![[$inst getMaster] isBlock]
    && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers behind an input pin, through at most a few gates
proc fanin_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net == "NULL" || $depth > 4 || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[register $inst]} {
    return [list $inst]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[fanin_registers $input [expr {$depth + 1}]]
    }
  }
  return $found
}

# Registers that capture an output pin, through at most a few gates
proc fanout_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net == "NULL" || $depth > 4} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[register $inst]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[fanout_registers $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The clock net a given number of levels above a register's own. A clock
# gate on the way counts as a level and is passed on its free side, so that
# no macro is gated by another gate's enable.
proc clock_ancestor {inst levels} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  set driver [driver_of $net]
  if {$driver ne "" && [[$driver getInst] findITerm CLK] != "NULL"} {
    return [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc fanout_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register $inst]} {
      lappend sinks $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend sinks {*}[fanout_clock_sinks [$output getNet]]
        }
      }
    }
    if {[llength $sinks] > 0} {
      break
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

estimate_parasitics -placement
foreach gate_name $::macro_gates {
  set gate [$block findInst $gate_name]
  set macro_clocks {}
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lappend macro_clocks $iterm
    set write [string match w* [[$iterm getMTerm] getName]]
    foreach pin [$macro getITerms] {
      set name [[$pin getMTerm] getName]
      if {$write && [$pin isInputSignal] && [string match w* $name]} {
        lappend registers {*}[fanin_registers $pin 0]
      } elseif {!$write && [$pin isOutputSignal]} {
        lappend registers {*}[fanout_registers $pin 0]
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    utl::error FLW 981 "No registers found at the macros of $gate_name"
  }

  # The gate is sized up, because the lead is lost in a weak gate. Each macro
  # clock pin gets a buffer beside it, shared by the pins that lie within
  # MACRO_CLOCK_GROUP um of each other (the facing pins of a mirrored pair).
  # Where that is set, the gate also moves to the middle of its buffers, so
  # that the gated branch is one gate and one buffer deep. Where
  # MACRO_CLOCK_BUFFER_CELL is empty, the tree builder puts a tree of its own
  # under the gate instead.
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set clock_pin [$gate findITerm CLK]
  set micron [$block getDbUnitsPerMicron]
  set group_distance [expr {[info exists ::env(MACRO_CLOCK_GROUP)] ? $::env(MACRO_CLOCK_GROUP) * $micron : 0}]
  if {[llength $macro_clocks] > 1 && $macro_buffer eq ""} {
    $clock_pin connect [[[lindex $registers 0] findITerm CLK] getNet]
    clock_tree_synthesis -clk_nets [list [$gated getName]] -sink_clustering_enable \
      -repair_clock_nets -max_skew $::env(MACRO_CLOCK_MAX_SKEW)
  } elseif {[llength $macro_clocks] > 1} {
    set groups {}
    foreach iterm $macro_clocks {
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] first_x first_y pins
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_distance} {
          lset groups $index [list $first_x $first_y [concat $pins [list $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }

    set buffer_x 0
    set buffer_y 0
    foreach group $groups {
      set pins [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {double($sum_x) / [llength $pins] / $micron}]
      set y [expr {double($sum_y) / [llength $pins] / $micron}]
      set buffer_x [expr {$buffer_x + $x}]
      set buffer_y [expr {$buffer_y + $y}]
      set name [string map {\\ "" [ "_" ] "_" . "_"} [[[lindex $pins 0] getInst] getName]]_clock
      set load_pins {}
      foreach iterm $pins {
        lappend load_pins [sta::db_to_sta_pin $iterm]
      }
      insert_buffer -buffer_cell $macro_buffer_first -load_pins $load_pins \
        -location [list $x $y] -buffer_name $name -net_name $name
    }
    if {$group_distance > 0} {
      set count [llength $groups]
      $gate setLocation [expr {round($buffer_x / $count * $micron)}] [expr {round($buffer_y / $count * $micron)}]
      puts [format "Macro clock: %s at the middle of %d buffers" $gate_name $count]
    }
  }

  # Each level is tried with each buffer size in MACRO_CLOCK_BUFFER_CELL, and
  # the pair whose lead comes nearest the window wins, the first listed size
  # where two come equally near.
  set buffers {}
  foreach iterm $macro_clocks {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [[$driver getInst] getName] ne $gate_name} {
      lappend buffers [$driver getInst]
    }
  }
  set buffers [lsort -unique $buffers]
  set buffer_cells [expr {[llength $buffers] > 0 && [llength $macro_buffer] > 0 ? $macro_buffer : [list ""]}]
  set choices {}
  for {set levels 1} {$levels <= 12} {incr levels} {
    set count [dict create]
    foreach inst $registers {
      set net [clock_ancestor $inst $levels]
      if {$net ne ""} {
        dict incr count $net
      }
    }
    if {[dict size $count] == 0} {
      break
    }
    set branch [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    $clock_pin disconnect
    $clock_pin connect $branch
    set reached 0
    foreach cell $buffer_cells {
      if {[llength $buffer_cells] > 1} {
        foreach buffer $buffers {
          $buffer swapMaster [$db findMaster $cell]
        }
      }
      estimate_parasitics -placement

      set total 0.0
      foreach inst $registers {
        set total [expr {$total + [arrival [$inst findITerm CLK]]}]
      }
      set lead [expr {$total / [llength $registers] - [arrival [lindex $macro_clocks 0]]}]
      set miss [expr {$lead < $lead_min ? $lead_min - $lead : ($lead > $lead_max ? $lead - $lead_max : 0)}]
      lappend choices [list $miss $levels $branch $cell $lead]
      if {$lead >= $lead_min} {
        set reached 1
      }
    }
    if {$reached} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss levels branch cell lead
  $clock_pin disconnect
  $clock_pin connect $branch
  if {[llength $buffer_cells] > 1} {
    foreach buffer $buffers {
      $buffer swapMaster [$db findMaster $cell]
    }
  }
  puts [format "Macro clock: %s on %s, %d levels above %d registers, macros %.1f ps ahead" \
    $gate_name [$branch getName] $levels [llength $registers] $lead]
  if {[llength $buffer_cells] > 1} {
    puts "Macro clock: [llength $buffers] buffers of $gate_name are $cell"
  }

  # A gated branch across the bank array is marked as a clock net and kept
  # from the later repairs, which otherwise buffer it as data: they put three
  # levels of buffers under one gate and spread its banks over 150 ps.
  if {$group_distance > 0} {
    foreach net [concat [list $gated] [lmap iterm $macro_clocks {$iterm getNet}]] {
      $net setSigType CLOCK
      $net setDoNotTouch 1
    }
    foreach inst [concat [list $gate] $buffers] {
      $inst setDoNotTouch 1
    }
  }
}

# USEFUL SKEW
# Where a flow variant names clock gates in CLOCK_DELAY_GATES, each gate's
# whole branch is clocked later by a chain of CLOCK_DELAY_CELLS between the
# gate and the branch. Paths into the branch gain that time, and paths out of
# it lose it. The chain is a clock net and is kept from the later repairs.
if {[info exists ::env(CLOCK_DELAY_GATES)] && $::env(CLOCK_DELAY_GATES) ne ""} {
  estimate_parasitics -placement
  set micron [$block getDbUnitsPerMicron]
  foreach gate_name $::env(CLOCK_DELAY_GATES) {
    set gate [$block findInst $gate_name]
    if {$gate == "NULL"} {
      utl::error FLW 982 "No clock gate $gate_name for CLOCK_DELAY_GATES"
    }
    set sink [lindex [fanout_clock_sinks [[$gate findITerm GCLK] getNet]] 0]
    set before [arrival $sink]
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    set base [string map {\\ "" [ "_" ] "_" . "_"} $gate_name]_delay
    set index 0
    foreach cell $::env(CLOCK_DELAY_CELLS) {
      set gated [[$gate findITerm GCLK] getNet]
      set load_pins {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend load_pins [sta::db_to_sta_pin $iterm]
        }
      }
      set name ${base}_$index
      insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
        -buffer_name $name -net_name $name
      incr index
    }
    foreach net [$block getNets] {
      if {[string match ${base}_* [$net getName]] || $net == [[$gate findITerm GCLK] getNet]} {
        $net setSigType CLOCK
        $net setDoNotTouch 1
      }
    }
    foreach inst [$block getInsts] {
      if {[string match ${base}_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    estimate_parasitics -placement
    puts [format "Useful skew: %s clocked %.1f ps later by %d cells" $gate_name \
      [expr {[arrival $sink] - $before}] [llength $::env(CLOCK_DELAY_CELLS)]]
  }
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
