# SCAN RESTITCH BY LOCATION
# The chains from the floorplan are taken apart and stitched again in the
# order of a serpentine over the placed flops. The ports go to the clocks in
# the order of SCAN_CHAINS, as at the swap, so the chains stay in one clock
# tree and the constraints still time every scan port against its clock.
source [file dirname [info script]]/scan_common.tcl
set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LENGTH)
set strip [expr {$::env(SCAN_STITCH_STRIP) * [$block getDbUnitsPerMicron]}]

proc one_input {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The one load of a net, or "" where it has more or feeds an output port
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return ""
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# PORTS
# A chain starts behind the buffer of its scan_in port and ends at the first
# buffer of the string that serves its scan_out port alone. A port that feeds
# a partition pin is not free.
set heads {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set net [$bterm getNet]
  set load [only_load $net]
  while {$load ne "" && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
    set net [[[$load getInst] findITerm Y] getNet]
    set load [only_load $net]
  }
  set partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition 1
    }
  }
  if {!$partition} {
    lappend heads [list $port $net]
  }
}
set heads [lsort -integer -index 0 $heads]

proc chain_tail {block port} {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set tail ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$tail ne "" && [only_load $net] eq ""} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq ""} {
    utl::error FLW 971 "scan_out\[$port\] has no buffer to take the chain"
  }
  return $tail
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [::scan_common::clock_root [$inst findITerm CLK]] $inst
  }
}

# SERPENTINE ORDER
# Strips run east to west and west to east in turn. Falling-edge flops lead,
# so that no bit passes two flops in one clock cycle, and the rising-edge
# flops follow in their own serpentine.
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# STITCH
set stitched 0
set chains 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set flops [dict get $flops_by_clock $clock]
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string index [[$inst getMaster] getName] 3] eq "L"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat [serpentine $falling $strip] [serpentine $rising $strip]]
  if {[llength $order] > $count * $limit} {
    utl::error FLW 972 "[llength $order] flops of $clock need more than $count chains of at most $limit"
  }

  for {set part 0} {$part < $count} {incr part} {
    lassign [lindex $heads $chains] port previous
    set first [expr {$part * [llength $order] / $count}]
    set next [expr {($part + 1) * [llength $order] / $count}]
    set chain [lrange $order $first [expr {$next - 1}]]

    # A chain must not end on the first stage of a synchronizer, because its
    # scan output would then be sampled straight from an asynchronous input.
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match {*.stage1*} [[lindex $chain $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 973 "Chain of $clock holds only synchronizer first stages"
    }
    set last_flop [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $last_flop]

    set tail [chain_tail $block $port]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    $tail disconnect
    $tail connect $previous
    incr stitched [llength $chain]
    incr chains
    puts [format "Scan chain %d: %s, %d flops, %s to %s" $port $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
if {$chains != [llength $heads]} {
  utl::error FLW 974 "SCAN_CHAINS asks for $chains chains, and there are [llength $heads] free scan ports"
}

# CELLS LEFT WITHOUT A LOAD
# Buffers and inverters that placement put on the old scan paths only, and
# their nets, go.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [one_input $inst]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set again 1
      incr removed
    } elseif {[string match *_scan [$net getName]]} {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "Scan restitch: $stitched flops on $chains chains, $removed cells and nets without a load removed"
