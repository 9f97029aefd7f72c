# SCAN FLOP SWAP
# Every DFFHQN becomes SDFH and every DFFLQN becomes SDFL of the same drive,
# or x1 where the kit has no such drive. The asynchronous flops of the reset
# synchronizers have other masters and stay as they are.
source [file dirname [info script]]/scan_common.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 941 "No scan_en net to drive the scan enables"
}

set chains_by_clock [dict create]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> edge drive vt]} {
    if {[regexp {^(DFFASRHQN|DHL|DLL)} [$old_master getName]]} {
      incr kept
    }
    continue
  }
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$new_master == "NULL"} {
    set new_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  }

  set name [$inst getName]
  set clock [::scan_common::clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 942 "No clock port found behind $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict lappend chains_by_clock $clock [list $edge $name]
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept asynchronous flops and latches kept"

# CHAIN COUNT
# SCAN_CHAINS gives the number of chains of each clock, in the order in which
# they take the free scan ports, and must use every port. The constraints
# time each scan port against the clock of its chain, so the two must agree.
# A scan port that already feeds a partition is not free for the chains here.
set free_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] &&
      [llength [[$bterm getNet] getITerms]] == 0} {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]
set limit $::env(SCAN_CHAIN_LENGTH)
set clocks {}
set total 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 944 "SCAN_CHAINS names $clock, which clocks no scan flop"
  }
  set flops [llength [dict get $chains_by_clock $clock]]
  if {$flops > $count * $limit} {
    utl::error FLW 946 "$flops flops of $clock need more than $count chains of at most $limit"
  }
  lappend clocks $clock
  set chain_count($clock) $count
  incr total $count
}
foreach clock [dict keys $chains_by_clock] {
  if {$clock ni $clocks} {
    utl::error FLW 947 "The flops of $clock have no chain in SCAN_CHAINS"
  }
}
if {$total != [llength $free_ports]} {
  utl::error FLW 948 "SCAN_CHAINS asks for $total chains, and there are [llength $free_ports] free scan ports"
}

# CHAIN ORDER
# Flops are chained by name here and stitched again by location after global
# placement. Falling-edge flops lead so that no bit passes two flops in one
# clock cycle.
set chains {}
foreach clock $clocks {
  set flops [lsort -index 1 -dictionary [dict get $chains_by_clock $clock]]
  set flops [concat [lsearch -all -inline -index 0 $flops L] [lsearch -all -inline -index 0 $flops H]]
  set count $chain_count($clock)
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $flops] / $count}]
    set next [expr {($part + 1) * [llength $flops] / $count}]
    set chain [lmap entry [lrange $flops $first [expr {$next - 1}]] {lindex $entry 1}]

    # A chain must not end on the first stage of a synchronizer, because its
    # scan output would then be sampled straight from an asynchronous input.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match {*.stage1*} [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 943 "Chain of $clock holds only synchronizer first stages"
    }
    set tail [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $tail
    lappend chains [list $clock $chain]
  }
}

# STITCH
# SI of each flop is driven by the QN of the one before it. The first flop is
# fed from scan_in, and the last drives the buffer in front of scan_out, which
# synthesis left on a tie cell.
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

foreach entry $chains port [lrange $free_ports 0 [expr {[llength $chains] - 1}]] {
  lassign $entry clock chain
  set previous [$block findNet "scan_in\[$port\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  set out_net [$block findNet "scan_out\[$port\]"]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver eq "" || [$out_driver findITerm A] == "NULL"} {
    utl::error FLW 945 "scan_out\[$port\] has no buffer to take the chain"
  }
  set input [$out_driver findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$old_net != "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  puts [format "Scan chain %d: %s, %d flops, %s to %s" $port $clock [llength $chain] \
    [lindex $chain 0] [lindex $chain end]]
}
