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

proc eco1_worst_slack {delay} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -$delay -corner $corner])}]
  }
  return $worst
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO1 %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  puts "ECO1 $label: $misses pins over their slew, capacitance or fanout limits"
  return $misses
}

report_state before
set start_setup [eco1_worst_slack max]
set start_hold [eco1_worst_slack min]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# OBJECTS BY QUERY
# Registers go by their RTL names, which synthesis keeps, ports by the
# buffer that every input port has.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set end [string first "\$" $name]
  if {$end > 0} {
    dict lappend registers [string map {\\ ""} [string range $name 0 [expr {$end - 1}]]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "ECO1: register $name is not a single instance"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc port_copy {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match "BUF*" [[$buffer getMaster] getName]]} {
    error "ECO1: port $name does not drive a single buffer"
  }
  return [pin_net $buffer Y]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every copy of a net through buffers and pairs of inverters, with the
# place of its driver, for the synchronized resets.
proc true_copies {net} {
  set copies {}
  set queue [list $net 1]
  while {[llength $queue] > 0} {
    lassign $queue net polarity
    set queue [lrange $queue 2 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {$polarity} {
          lappend copies $net {*}[center $inst]
        }
      } elseif {[string match "BUF*" $master]} {
        lappend queue [pin_net $inst Y] $polarity
      } elseif {[string match "INV*" $master]} {
        lappend queue [pin_net $inst Y] [expr {!$polarity}]
      }
    }
  }
  return $copies
}

# NEW CELLS
# Each new cell is listed with its pins. A pin goes to an existing net or to
# a new net, which is created on first use under its ECO name.
set new_cells {}
set touched [dict create]

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc add_cell {master name pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
  if {$inst eq "NULL"} {
    error "ECO1: cannot create $name"
  }
  dict for {pin net} $pins {
    if {![string match "*_p_odb__dbNet" $net]} {
      set net [net_named $net]
    }
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  lappend ::new_cells $inst
  return $inst
}

# Moves the D pin of an existing register to a new net, which the patch
# then drives, and returns the register's old next-state net.
set changed_pins {}
proc take_d {inst new_name} {
  lappend ::changed_pins [$inst findITerm D]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set net [net_named $new_name]
  $iterm connect $net
  dict set ::touched [$old getName] $old
  dict set ::touched $new_name $net
  return $old
}

# CORE REGISTER DECODE
# Flops give only QN, so every register comes inverted. Word 0x11 is
# FAULT_LINKS, 0x0E IRQ_STATUS and 0x0F IRQ_ENABLE.
set pending_n [pin_net [register u_core_registers.pending] QN]
set write_n [pin_net [register u_core_registers.write] QN]
foreach bit {0 1 2 3 4 8} {
  set address_n($bit) [pin_net [register "u_core_registers.address\[$bit\]"] QN]
}
lassign [center [register "u_core_registers.read_data\[0\]"]] core_x core_y
set core_reset eco1_core_reset

add_cell NOR3x1 eco1_decode_0 "A $pending_n B $address_n(4) C $address_n(0) Y eco1_pending_a4_a0"
add_cell AND4x1 eco1_decode_1 "A $address_n(8) B $address_n(3) C $address_n(2) D $address_n(1) Y eco1_a8_a3_a2_a1_low"
add_cell AND2x2 eco1_decode_2 "A eco1_pending_a4_a0 B eco1_a8_a3_a2_a1_low Y eco1_read_fault_links"
add_cell INVx1 eco1_decode_3 "A $write_n Y eco1_write"
add_cell NAND3x1 eco1_decode_4 "A eco1_pending_a4_a0 B eco1_a8_a3_a2_a1_low C eco1_write Y eco1_clear_fault_links_n"
add_cell NOR3x1 eco1_decode_5 "A $pending_n B $address_n(3) C $address_n(2) Y eco1_pending_a3_a2"
add_cell INVx1 eco1_decode_6 "A $address_n(1) Y eco1_a1"
add_cell AND4x1 eco1_decode_7 "A eco1_pending_a3_a2 B eco1_a1 C $address_n(8) D $address_n(4) Y eco1_irq_word"
add_cell AND2x2 eco1_decode_8 "A eco1_irq_word B $address_n(0) Y eco1_read_irq_status"
add_cell INVx1 eco1_decode_9 "A $address_n(0) Y eco1_a0"
add_cell AND2x2 eco1_decode_10 "A eco1_irq_word B eco1_a0 Y eco1_read_irq_enable"
add_cell NAND2x1 eco1_decode_11 "A eco1_read_irq_status B eco1_write Y eco1_write_irq_status_n"
add_cell AND2x2 eco1_decode_12 "A eco1_read_irq_enable B eco1_write Y eco1_write_irq_enable"
add_cell INVx1 eco1_decode_13 "A eco1_write_irq_enable Y eco1_write_irq_enable_n"

# FAULT_LINKS
# A link rises when the controller's copy of its fault flag is high and a
# second register, one cycle behind the copy, is low. The copy's own D pin
# is not used, because the partitions' status reaches it over long wires. A
# bit holds unless it is cleared, and a rise sets it even in the cycle of a
# clearing write. A rise on a bit that is not held raises LINK_FAULT.
proc add_flop {name pins} {
  set flop [odb::dbInst_create $::block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect [net_named $net]
    dict set ::touched $net [net_named $net]
  }
  lappend ::new_cells $flop
  lappend ::clock_flops $flop
  return $flop
}

set clock_flops {}
for {set link 0} {$link < 16} {incr link} {
  set copy_n [pin_net [register "u_align_controller.link_fault\[$link\]"] QN]
  add_cell INVx1 "eco1_rise_$link\_0" "A $copy_n Y eco1_copy_$link"
  add_flop "u_align_controller.fault_last\\\[$link\\\]\$_DFF_P_" \
    "D eco1_copy_$link QN eco1_copy_last_n_$link"
  set wdata_n [pin_net [register "u_core_registers.wdata\[$link\]"] QN]
  set read_flop [register "u_core_registers.read_data\[$link\]"]
  add_flop "u_core_registers.fault_links\\\[$link\\\]\$_SDFF_PP0_" \
    "D eco1_fault_links_next_$link QN eco1_fault_links_n_$link"

  add_cell INVx1 "eco1_fault_$link\_0" "A eco1_fault_links_n_$link Y eco1_fault_links_$link"
  add_cell OA21x2 "eco1_fault_$link\_1" "A1 eco1_clear_fault_links_n A2 $wdata_n B eco1_fault_links_$link Y eco1_hold_$link"
  add_cell NAND2x1 "eco1_fault_$link\_2" "A eco1_copy_$link B eco1_copy_last_n_$link Y eco1_rise_n_$link"
  add_cell NOR2x1 "eco1_fault_$link\_3" "A eco1_rise_n_$link B eco1_hold_$link Y eco1_new_$link"
  add_cell OA21x2 "eco1_fault_$link\_4" "A1 eco1_hold_$link A2 eco1_new_$link B $core_reset Y eco1_fault_links_next_$link"
  dict set touched [$copy_n getName] $copy_n

  # Word 0x11 read 0 before, so its value is ORed into the read data.
  set read_next [take_d $read_flop "eco1_read_data_next_$link"]
  if {$link != 4} {
    add_cell AO21x1 "eco1_read_$link" "A1 eco1_read_fault_links A2 eco1_fault_links_$link B $read_next Y eco1_read_data_next_$link"
  } else {
    set read_next_4 $read_next
  }
}

add_cell OR4x1 eco1_link_fault_0 "A eco1_new_0 B eco1_new_1 C eco1_new_2 D eco1_new_3 Y eco1_new_0_3"
add_cell OR4x1 eco1_link_fault_1 "A eco1_new_4 B eco1_new_5 C eco1_new_6 D eco1_new_7 Y eco1_new_4_7"
add_cell OR4x1 eco1_link_fault_2 "A eco1_new_8 B eco1_new_9 C eco1_new_10 D eco1_new_11 Y eco1_new_8_11"
add_cell OR4x1 eco1_link_fault_3 "A eco1_new_12 B eco1_new_13 C eco1_new_14 D eco1_new_15 Y eco1_new_12_15"
add_cell OR4x1 eco1_link_fault_4 "A eco1_new_0_3 B eco1_new_4_7 C eco1_new_8_11 D eco1_new_12_15 Y eco1_link_fault_set"

# IRQ BIT 4 AND IRQ_CORE
set wdata_n_4 [pin_net [register "u_core_registers.wdata\[4\]"] QN]
foreach {name net} {irq_status eco1_status_4 irq_enable eco1_enable_4} {
  add_flop "u_core_registers.$name\\\[4\\\]\$_SDFF_PP0_" "D ${net}_next QN ${net}_n"
}
add_cell NOR2x1 eco1_status_0 "A eco1_write_irq_status_n B $wdata_n_4 Y eco1_status_clear"
add_cell NOR2x1 eco1_status_1 "A eco1_status_4_n B eco1_status_clear Y eco1_status_hold"
add_cell OA21x2 eco1_status_2 "A1 eco1_status_hold A2 eco1_link_fault_set B $core_reset Y eco1_status_4_next"
add_cell AOI22x1 eco1_enable_0 "A1 eco1_write_irq_enable A2 $wdata_n_4 B1 eco1_write_irq_enable_n B2 eco1_enable_4_n Y eco1_enable_4_value"
add_cell AND2x2 eco1_enable_1 "A eco1_enable_4_value B $core_reset Y eco1_enable_4_next"

set irq_next [take_d [register u_core_registers.irq_core] eco1_irq_core_next]
add_cell NOR2x1 eco1_irq_0 "A eco1_status_4_n B eco1_enable_4_n Y eco1_status_enabled_4"
add_cell AO21x1 eco1_irq_1 "A1 eco1_status_enabled_4 A2 $core_reset B $irq_next Y eco1_irq_core_next"

# Bit 4 of the read data also carries IRQ_STATUS and IRQ_ENABLE bit 4.
add_cell INVx1 eco1_read_4_0 "A eco1_status_4_n Y eco1_status_4"
add_cell INVx1 eco1_read_4_1 "A eco1_enable_4_n Y eco1_enable_4"
add_cell AO21x1 eco1_read_4_2 "A1 eco1_read_irq_enable A2 eco1_enable_4 B $read_next_4 Y eco1_read_4_enable"
add_cell AO221x1 eco1_read_4_3 "A1 eco1_read_fault_links A2 eco1_fault_links_4 B1 eco1_read_irq_status B2 eco1_status_4 C eco1_read_4_enable Y eco1_read_data_next_4"

# AHB DECODE OF 0x0044
# The released slave answered 0x0044 with ERROR. An address phase to it
# with a 32-bit size, taken while the core is out of reset, now goes to the
# first core state with hresp low. The slave's default branch also covers
# the unused states 6 and 7, so the term does too.
set state_n {}
foreach bit {0 1 2} {
  lappend state_n [pin_net [register "u_ahb_slave.state\[$bit\]"] QN]
}
set hreadyout_n [pin_net [register u_ahb_slave.hreadyout] QN]
set core_out_of_reset [pin_net [register u_core_reset_flag.u_sync.stage2] QN]
set hclk_reset eco1_hclk_reset
for {set bit 0} {$bit < 16} {incr bit} {
  set haddr($bit) [port_copy "haddr\[$bit\]"]
}
foreach bit {0 1 2} {
  set hsize($bit) [port_copy "hsize\[$bit\]"]
}

add_cell AND3x1 eco1_ahb_0 "A [lindex $state_n 0] B [lindex $state_n 1] C [lindex $state_n 2] Y eco1_ahb_idle"
add_cell NOR2x1 eco1_ahb_1 "A [lindex $state_n 2] B [lindex $state_n 1] Y eco1_ahb_unused"
add_cell OR2x2 eco1_ahb_2 "A eco1_ahb_idle B eco1_ahb_unused Y eco1_ahb_default"
add_cell OR4x1 eco1_ahb_3 "A $haddr(15) B $haddr(14) C $haddr(13) D $haddr(12) Y eco1_haddr_15_12"
add_cell OR4x1 eco1_ahb_4 "A $haddr(11) B $haddr(10) C $haddr(9) D $haddr(8) Y eco1_haddr_11_8"
add_cell OR4x1 eco1_ahb_5 "A $haddr(7) B $haddr(5) C $haddr(4) D $haddr(3) Y eco1_haddr_7_3"
add_cell OR4x1 eco1_ahb_6 "A $haddr(1) B $haddr(0) C $hsize(2) D $hsize(0) Y eco1_haddr_1_0"
add_cell OR4x1 eco1_ahb_7 "A eco1_haddr_15_12 B eco1_haddr_11_8 C eco1_haddr_7_3 D eco1_haddr_1_0 Y eco1_ahb_other"
add_cell INVx1 eco1_ahb_8 "A eco1_ahb_other Y eco1_ahb_zeros"
add_cell INVx1 eco1_ahb_9 "A $hreadyout_n Y eco1_hreadyout"
add_cell AND5x1 eco1_ahb_10 "A $haddr(6) B $haddr(2) C $hsize(1) D [port_copy hsel] E [port_copy hready] Y eco1_ahb_ones"
add_cell AND5x1 eco1_ahb_11 "A [port_copy {htrans[1]}] B $core_out_of_reset C $hclk_reset D eco1_ahb_default E eco1_hreadyout Y eco1_ahb_start"
add_cell AND3x1 eco1_ahb_12 "A eco1_ahb_ones B eco1_ahb_start C eco1_ahb_zeros Y eco1_ahb_core"
add_cell INVx1 eco1_ahb_13 "A eco1_ahb_core Y eco1_ahb_core_n"

set state_next {}
foreach bit {0 1 2} {
  lappend state_next [take_d [register "u_ahb_slave.state\[$bit\]"] "eco1_state_next_$bit"]
}
set hresp_next [take_d [register u_ahb_slave.hresp] eco1_hresp_next]
add_cell AND2x2 eco1_ahb_14 "A [lindex $state_next 0] B eco1_ahb_core_n Y eco1_state_next_0"
add_cell OR2x2 eco1_ahb_15 "A [lindex $state_next 1] B eco1_ahb_core Y eco1_state_next_1"
add_cell AND2x2 eco1_ahb_16 "A [lindex $state_next 2] B eco1_ahb_core_n Y eco1_state_next_2"
add_cell AND2x2 eco1_ahb_17 "A $hresp_next B eco1_ahb_core_n Y eco1_hresp_next"

puts "ECO1: [llength $new_cells] cells built, [llength $clock_flops] of them flops"

# PLACEMENT
# Each new cell starts at the mean of the cells that it drives, and of the
# new cells that drive it, found by a few rounds of averaging. So it goes
# next to its loads, and the cells that only read released logic stay out
# of the crowded channels that carry the partitions' buses. High-fanout nets
# do not pull.
set new_names [lsort [lmap inst $new_cells {$inst getName}]]
proc is_new {inst} {
  return [expr {[lsearch -exact -sorted $::new_names [$inst getName]] >= 0}]
}
foreach inst $new_cells {
  set position($inst) [list $core_x $core_y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24
          || [string match "eco1_*_reset" [$net getName]]} {
        continue
      }
      set drives [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || !($drives || ([is_new $peer] && [$other isOutputSignal]))} {
          continue
        }
        if {[is_new $peer]} {
          lassign $position($peer) x y
        } else {
          lassign [center $peer] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill is taken out only under each new cell's place and a little around,
# and every start cell is locked while the new ones are legalized.
set window [expr {3 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
set fill_bins [dict create]
foreach fill [$block getInsts] {
  if {[[$fill getMaster] getType] eq "CORE_SPACER"} {
    lassign [center $fill] fx fy
    dict lappend fill_bins [list [expr {$fx / $window}] [expr {$fy / $row_height}]] $fill
  }
}
foreach inst $new_cells {
  lassign $position($inst) x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set column [expr {$x / $window}]
  set row [expr {$y / $row_height}]
  foreach bin_x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    foreach bin_y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      set key [list $bin_x $bin_y]
      if {[dict exists $fill_bins $key]} {
        foreach fill [dict get $fill_bins $key] {
          odb::dbInst_destroy $fill
          incr removed_fill
        }
        dict unset fill_bins $key
      }
    }
  }
}
puts "ECO1: $removed_fill fill cells taken out"
set held {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN
# Each new flop takes the nearest leaf of the clk_core tree that still has
# room and that no clock gate drives. The new flops form one run, each next
# to the last, that goes into the nearest clk_core chain, ahead of the
# chain's flop nearest to the first of them, and take their scan enable from
# that flop.
proc ungated {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 0
}

set leaves {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || ![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {[string match "clknet_leaf_*" [$clock getName]] && [::scan_common::clock_root [$inst findITerm CLK]] eq "clk_core"} {
    lappend core_flops $inst
    if {![dict exists $leaves [$clock getName]] && [ungated $clock]} {
      dict set leaves [$clock getName] $clock
    }
  }
}
puts "ECO1: [dict size $leaves] ungated clk_core leaves"
proc nearest {inst candidates} {
  return [nearest_to [center $inst] $candidates]
}
proc nearest_to {point candidates} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
set leaf_drivers {}
dict for {name net} $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
set entry [nearest [lindex $clock_flops 0] $core_flops]
set scan_enable [pin_net $entry SE]
set added_sinks [dict create]
foreach flop $clock_flops {
  set candidates [lmap driver $leaf_drivers {
    set net [pin_net $driver Y]
    if {[dict exists $added_sinks [$net getName]] && [dict get $added_sinks [$net getName]] >= 3} {
      continue
    }
    set driver
  }]
  set net [pin_net [nearest $flop $candidates] Y]
  [$flop findITerm CLK] connect $net
  dict incr added_sinks [$net getName]
  dict set touched [$net getName] $net
  [$flop findITerm SE] connect $scan_enable
  puts "ECO1: [$flop getName] on [$net getName]"
}
dict set touched [$scan_enable getName] $scan_enable

set chain_in [pin_net $entry SI]
[$entry findITerm SI] disconnect
set previous $chain_in
set run {}
set left $clock_flops
set here [center [lindex [lmap iterm [$chain_in getITerms] {
  if {[$iterm isOutputSignal]} {$iterm getInst} else {continue}
}] 0]]
while {[llength $left] > 0} {
  set next [nearest_to $here $left]
  lappend run $next
  set left [lsearch -all -inline -not -exact $left $next]
  set here [center $next]
}
foreach flop $run {
  [$flop findITerm SI] connect $previous
  dict set touched [$previous getName] $previous
  set previous [pin_net $flop QN]
}
[$entry findITerm SI] connect $previous
lappend changed_pins [$entry findITerm SI]
puts "ECO1: [llength $run] flops inserted ahead of [$entry getName]"

# RESETS
# The reset pins of the new cells are joined only now, all to the one copy
# of their synchronized reset whose driver lies nearest to their centre, so
# that no long wire is added to the reset trees and only one of their nets
# is routed again.
foreach {placeholder root} [list \
    eco1_core_reset [pin_net [$block findInst u_core_reset.u_bypass] Y] \
    eco1_hclk_reset [pin_net [$block findInst u_hclk_reset.u_bypass] Y]] {
  set net [$block findNet $placeholder]
  set pins [$net getITerms]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set best_distance 1e18
  set copies [true_copies $root]
  foreach {copy cx cy} $copies {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $best
  }
  dict set touched [$best getName] $best
  dict unset touched $placeholder
  odb::dbNet_destroy $net
  puts [format "ECO1: %s joined to %s, one of %d copies, %.1f um from the centre of its %d pins" \
    $placeholder [$best getName] [expr {[llength $copies] / 3}] [expr {$best_distance / double($dbu)}] [llength $pins]]
}

# Ends whose paths the ECO changed: every input of the new flops, and the
# D and scan pins that it moved to new nets.
set hold_pins {}
foreach flop $clock_flops {
  foreach pin {D SI} {
    lappend hold_pins [$flop findITerm $pin]
  }
}
foreach iterm $changed_pins {
  lappend hold_pins $iterm
}

# Every input of a new cell must have a driver. A net created by mistake
# would float.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driven [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      error "ECO1: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
  }
}


# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again,
# and every other net keeps its wires. The router moves the wires near a new
# route to make way, whatever their wire type or dont_touch mark, so it runs
# in a scratch session (eco1_held_route.tcl) that reads this design as DEF
# and holds every other net's wires there as special wires, which it takes
# as fixed metal. Where violations are left that only a held net could make
# way for, that session releases the held nets that its report names, and
# they are routed again and counted too. The routed nets' wires are then
# read from that session's DEF into this database, word by word as the DEF
# gives them.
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
    error "ECO1: [$net getName] has no wire in the held route"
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
        error "ECO1: no layer $word in the held route of [$net getName]"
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
          error "ECO1: no via $word in this database for [$net getName]"
        }
        $encoder addVia $via
      }
      incr i
    }
  }
  $encoder end
}

# ROOM UNDER THE HELD WIRES
# A new cell must not sit where held wires would touch it, since they
# cannot move. Two tests use the held M2 wires, by track: no held M2 wire
# may come near the M2 shapes of the cell's pins and obstructions (the
# flops have some), and every M1 pin needs an M2 track over it that no held
# wire covers near the pin, for the via that reaches it. A cell that fails
# is moved: the stretch of its row under those wires is blocked, fill is
# taken out around it, and the cell alone is legalized again with every
# other cell locked, until every new cell passes. The router's own verdict
# follows in the held route, and a new cell that it still finds touched or
# shut in is moved the same way.
set access_margin 80
proc held_m2_spans {} {
  set layer [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]
  set grid [lsort -integer [[$::block findTrackGrid $layer] getGridY]]
  set ::track_origin [lindex $grid 0]
  set ::track_step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set spans [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      set first [expr {int(ceil(double([$shape yMin] - $::track_origin) / $::track_step))}]
      set last [expr {int(floor(double([$shape yMax] - $::track_origin) / $::track_step))}]
      for {set track $first} {$track <= $last} {incr track} {
        dict lappend spans $track [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $spans
}

# Held M2 spans near the box x0 y0 x1 y1: those on tracks from y0 to y1
# that reach into x0 to x1.
proc spans_near {spans x0 y0 x1 y1} {
  set near {}
  set first [expr {int(ceil(double($y0 - $::track_origin) / $::track_step))}]
  set last [expr {int(floor(double($y1 - $::track_origin) / $::track_step))}]
  for {set track $first} {$track <= $last} {incr track} {
    set covered {}
    if {[dict exists $spans $track]} {
      foreach span [dict get $spans $track] {
        lassign $span a b
        if {$a < $x1 && $b > $x0} {
          lappend covered $span
        }
      }
    }
    lappend near $covered
  }
  return $near
}

# The M2 shapes of a placed cell's pins and obstructions, in place.
proc m2_boxes {inst} {
  set master [$inst getMaster]
  set raw [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend raw {*}[$mpin getGeometry]
    }
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach shape $raw {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $::env(MIN_ROUTING_LAYER)} {
      continue
    }
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $boxes
}

# Whether the pins, each {x0 x1 free-tracks}, can each take a free track
# such that pins closer than the pin spacing take different ones: a small
# search over the pins from west to east.
set pin_spacing 60
proc tracks_fit {pins {chosen {}}} {
  set index [llength $chosen]
  if {$index == [llength $pins]} {
    return 1
  }
  lassign [lindex $pins $index] x0 x1 free
  foreach track $free {
    set clash 0
    for {set other 0} {$other < $index} {incr other} {
      lassign [lindex $pins $other] a b
      if {[lindex $chosen $other] == $track && $a < $x1 + $::pin_spacing && $b > $x0 - $::pin_spacing} {
        set clash 1
        break
      }
    }
    if {!$clash && [tracks_fit $pins [concat $chosen $track]]} {
      return 1
    }
  }
  return 0
}

# The new cells that fail either test, each with the x stretch of the held
# wires at fault.
proc crowded_cells {cells spans} {
  set margin $::access_margin
  set crowded [dict create]
  foreach inst $cells {
    set low ""
    set high ""
    set touched_m2 0
    foreach box [m2_boxes $inst] {
      lassign $box x0 y0 x1 y1
      foreach covered [spans_near $spans [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        foreach span $covered {
          lassign $span a b
          set low [expr {$low eq "" ? $a : min($low, $a)}]
          set high [expr {$high eq "" ? $b : max($high, $b)}]
          set touched_m2 1
        }
      }
    }
    # Each pin's free tracks. Pins within the pin spacing of each other
    # need tracks of their own, since two vias on one track there would
    # break the line-end rules.
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set box [$iterm getBBox]
      set first [expr {int(ceil(double([$box yMin] - $::track_origin) / $::track_step))}]
      set tracks [spans_near $spans [expr {[$box xMin] - $margin}] [$box yMin] \
        [expr {[$box xMax] + $margin}] [$box yMax]]
      set free {}
      set index $first
      foreach covered $tracks {
        if {[llength $covered] == 0} {
          lappend free $index
        } else {
          foreach span $covered {
            lassign $span a b
            set low [expr {$low eq "" ? $a : min($low, $a)}]
            set high [expr {$high eq "" ? $b : max($high, $b)}]
          }
        }
        incr index
      }
      lappend pins [list [$box xMin] [$box xMax] $free]
    }
    set shut [expr {![tracks_fit [lsort -integer -index 0 $pins]]}]
    if {!$shut && !$touched_m2} {
      set low ""
    } elseif {$low eq ""} {
      set box [$inst getBBox]
      set low [$box xMin]
      set high [$box xMax]
    }
    if {$low ne ""} {
      dict set crowded [$inst getName] [list $low $high]
    }
  }
  return $crowded
}

# Blocks each given stretch of its cell's row, takes the fill out within
# 6 um and 6 rows of the cell, and legalizes those cells with every other
# cell locked. The blockages stay until the held route is done.
set access_blockages {}
proc move_cells {crowded} {
  set names [lsort [dict keys $crowded]]
  dict for {name span} $crowded {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    lassign $span low high
    lappend ::access_blockages [odb::dbBlockage_create $::block [expr {min($low, [$box xMin])}] \
      [$box yMin] [expr {max($high, [$box xMax])}] [$box yMax]]
    lassign [center $inst] x y
    set column [expr {$x / $::window}]
    set row [expr {$y / $::row_height}]
    for {set bin_x [expr {$column - 2}]} {$bin_x <= $column + 2} {incr bin_x} {
      for {set bin_y [expr {$row - 6}]} {$bin_y <= $row + 6} {incr bin_y} {
        set key [list $bin_x $bin_y]
        if {[dict exists $::fill_bins $key]} {
          foreach fill [dict get $::fill_bins $key] {
            odb::dbInst_destroy $fill
            incr ::removed_fill
          }
          dict unset ::fill_bins $key
        }
      }
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact -sorted $names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $names {
    lassign [center [$::block findInst $name]] x y
    puts [format "ECO1 room: %s moved to (%.2f, %.2f) um" $name [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]]
  }
}

proc added_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc make_room {} {
  set spans [held_m2_spans]
  for {set round 1} {$round <= 12} {incr round} {
    set crowded [crowded_cells [added_cells] $spans]
    puts "ECO1 room round $round: [dict size $crowded] new cells touched or shut in by held M2 wires"
    if {[dict size $crowded] == 0} {
      return
    }
    move_cells $crowded
  }
  error "ECO1: new cells still touched or shut in by held M2 wires after 12 rounds"
}

set held_rounds 0
proc reroute {nets} {
  incr ::held_rounds
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  make_room
  for {set attempt 1} {1} {incr attempt} {
    set stem $::env(RESULTS_DIR)/6_0_eco1_held_$::held_rounds
    write_def $stem.def
    set file [open $stem.nets w]
    puts $file [join [lsort [dict keys $nets]] "\n"]
    close $file
    set ::env(ECO1_HELD_DEF) $stem.def
    set ::env(ECO1_HELD_NETS) $stem.nets
    set ::env(ECO1_HELD_OUT) ${stem}_routed.def
    set ::env(ECO1_HELD_DRC) $::env(REPORTS_DIR)/eco1_held_$::held_rounds.drc.rpt
    set ::env(ECO1_HELD_RELEASED) $stem.released
    file delete $stem.released
    set log $::env(LOG_DIR)/6_0_eco1_held_${::held_rounds}_$attempt.log
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(LAYOUT_DIR)/scripts/eco1_held_route.tcl > $log 2>@1} message]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [split $text "\n"] {
      if {[string match "ECO1*" $line]} {
        puts $line
      }
    }
    set violations -1
    if {[file exists $::env(ECO1_HELD_DRC)]} {
      set file [open $::env(ECO1_HELD_DRC)]
      set report [read $file]
      close $file
      set violations [regexp -all -line {^\s*violation type} $report]
    }
    puts "ECO1 held route $::held_rounds attempt $attempt: [expr {$failed ? "stopped" : "ended"}], $violations violations left"
    if {!$failed && $violations == 0} {
      break
    }
    # New cells that the router found shut in, or touched by a held wire,
    # are moved.
    set shut [dict create]
    if {$violations < 0} {
      set report ""
    }
    set names [concat [regexp -all -inline {No access point for \S+/} $text] \
      [regexp -all -inline {inst:\S+} $report]]
    foreach name $names {
      regexp {^(?:No access point for |inst:)(\S+?)/?$} $name -> name
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [dict exists $::start_cells $name]} {
        continue
      }
      set box [$inst getBBox]
      dict set shut $name [list [expr {[$box xMin] - 2 * $::dbu}] [expr {[$box xMax] + 2 * $::dbu}]]
    }
    if {[dict size $shut] == 0 || $attempt >= 3} {
      if {$failed} {
        error "ECO1: the held route stopped ($message); see $log"
      }
      break
    }
    puts "ECO1 held route $::held_rounds attempt $attempt: the router found [dict size $shut] new cells shut in or touched"
    move_cells $shut
  }
  foreach blockage $::access_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::access_blockages {}
  # Held nets that the held route released at its violations are routed
  # again too.
  set file [open $stem.released]
  set released [split [string trim [read $file]] "\n"]
  close $file
  foreach name $released {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "ECO1: the held route released $name, which this database does not have"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets $name $net
    dict set ::touched $name $net
  }
  puts "ECO1 held route $::held_rounds: [llength $released] held nets released at its violations"
  set entries [def_net_words ${stem}_routed.def [dict keys $nets]]
  dict for {name net} $nets {
    if {![dict exists $entries $name]} {
      error "ECO1: $name is not in the held route's DEF"
    }
    encode_wire $net [dict get $entries $name]
  }
  puts "ECO1 held route $::held_rounds: [dict size $nets] nets routed, every other wire held"
  if {$violations != 0} {
    puts "ECO1 MISS: the held route left $violations violations ($::env(ECO1_HELD_DRC))"
    exit 1
  }
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco1.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco1.spef
  }
}

# Only paths into the new flops and into the changed pins are new, so a
# hold miss can only end there. Each such pin under the flow's hold margin
# gets buffers ahead of it until it meets the margin, as the released repair
# aimed. Released ends under the margin stay as they are. The buffers are
# named as the flow names its hold buffers.
proc short_pins {} {
  set short {}
  foreach iterm $::hold_pins {
    if {[get_property [sta::db_to_sta_pin $iterm] slack_min] < $::env(HOLD_SLACK_MARGIN)} {
      lappend short $iterm
    }
  }
  return $short
}

proc pad_hold {iterms} {
  foreach iterm $iterms {
    set pin [sta::db_to_sta_pin $iterm]
    for {set count 0} {$count < 4 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr count} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_eco1 -net_name hold_eco1
    }
    puts [format "ECO1 hold: %s/%s padded with %d buffers, %.1f ps" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $count [get_property $pin slack_min]]
  }
}

# Cells that are new or changed since a snapshot of the masters are
# legalized with every other cell locked, and their nets are returned.
proc masters {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [[$inst getMaster] getName]
  }
  return $snapshot
}

proc legalize_changed {snapshot} {
  set changed {}
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set changed [lsort $changed]
  set held {}
  foreach inst [$::block getInsts] {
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
  puts "ECO1: [llength $changed] cells changed and legalized"
  return $nets
}

# A first padding on the global routes, so that detailed routing runs once
# when it suffices.
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set snapshot [masters]
global_route -start_incremental
pad_hold [short_pins]
set touched [dict merge $touched [legalize_changed $snapshot]]
reroute $touched
extract
set misses [report_state routed]
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
}

# REPAIR
# A second round only where the extracted routes still miss: setup and the
# electrical limits anywhere, hold on the new paths.
set padded [short_pins]
if {$misses > 0 || [eco1_worst_slack max] < 0 || [eco1_worst_slack min] < 0 || [llength $padded] > 0} {
  set snapshot [masters]
  global_route -start_incremental
  if {$misses > 0} {
    repair_design
  }
  if {[eco1_worst_slack max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
  }
  pad_hold $padded
  set repaired [legalize_changed $snapshot]
  reroute $repaired
  set touched [dict merge $touched $repaired]
  extract
  set misses [report_state repaired]
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# READING THE ROUTE
# The router's own check and the antenna and wiring checks on the whole
# database as saved, the layers and lengths of the longest nets routed
# again, and the slack of every end that the ECO made or moved.
drt::check_drc -output_file $::env(REPORTS_DIR)/eco1_drc.rpt
set file [open $::env(REPORTS_DIR)/eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas]
set faults [eco1_wiring_faults]
puts "ECO1 route check: $violations router violations, $antennas antenna violations, $faults wiring faults"

proc layer_lengths {net} {
  set lengths [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return $lengths
}
set long_nets {}
dict for {name net} $touched {
  set length 0
  set lengths [layer_lengths $net]
  dict for {layer value} $lengths {
    incr length $value
  }
  lappend long_nets [list $name $length $lengths]
}
set long_nets [lsort -integer -decreasing -index 1 $long_nets]
foreach entry [lrange $long_nets 0 19] {
  lassign $entry name length lengths
  set by_layer [join [lmap {layer value} [lsort -stride 2 $lengths] {
    format "%s %.1f" $layer [expr {$value / double($dbu)}]
  }] ", "]
  puts [format "ECO1 long net %s: %.1f um (%s)" $name [expr {$length / double($dbu)}] $by_layer]
}

set end_lines {}
set worst_end_setup 1e9
set worst_end_hold 1e9
foreach iterm $hold_pins {
  set pin [sta::db_to_sta_pin $iterm]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_end_setup [expr {min($worst_end_setup, $setup)}]
  set worst_end_hold [expr {min($worst_end_hold, $hold)}]
  lappend end_lines [format "  %s/%s setup %.1f ps, hold %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $setup $hold]
}
puts [format "ECO1 ends made or moved: %d, worst setup %.1f ps, worst hold %.1f ps" \
  [llength $hold_pins] $worst_end_setup $worst_end_hold]

# REPORT
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed 0
dict for {name location} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" && ![string match "FILLER_*" $name]} {
    incr removed
  }
}
set file [open $::env(REPORTS_DIR)/eco1.rpt w]
puts $file [format "setup before %.1f ps, after %.1f ps" $start_setup [eco1_worst_slack max]]
puts $file [format "hold before %.1f ps, after %.1f ps" $start_hold [eco1_worst_slack min]]
puts $file "cells added [llength $added]"
puts $file "cells removed $removed"
puts $file "cells moved [llength $moved]"
puts $file "nets rerouted [dict size $touched]"
puts $file "fill cells taken out $removed_fill"
puts $file "route check $violations router violations, $antennas antenna violations, $faults wiring faults"
puts $file "ends made or moved, slack at the worse corner"
foreach line $end_lines {
  puts $file $line
}
puts $file "cells added"
foreach name [lsort $added] {
  set inst [$block findInst $name]
  puts $file "  $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
puts "ECO1: [llength $added] cells added, $removed removed, [llength $moved] moved, [dict size $touched] nets rerouted"
if {$misses > 0 || [eco1_worst_slack max] < 0 || [eco1_worst_slack min] < 0 || [llength $moved] > 0 || $removed > 0
    || $violations > 0 || $antennas > 0 || $faults > 0} {
  puts [format "ECO1 MISS: %d limit pins, setup %.1f ps, hold %.1f ps, %d cells moved, %d removed, %d router violations, %d antenna violations, %d wiring faults" \
    $misses [eco1_worst_slack max] [eco1_worst_slack min] [llength $moved] $removed $violations $antennas $faults]
  exit 1
}
