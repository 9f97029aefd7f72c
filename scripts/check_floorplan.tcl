# SETTINGS
# The level's config.mk is read for the values the flow was run with, so the
# check holds the layout to the same settings rather than to copies of them.
set level $::env(CHECK_LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set config [dict create]
# A flow variant's config.mk follows the one that it includes, so later
# files override earlier ones.
foreach file $::env(CHECK_CONFIG) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set config $name $value
    }
  }
  close $channel
}

set failures 0
proc figure {name value {limit ""} {ok 1}} {
  global failures
  set verdict [expr {$ok ? "ok" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-30s %-24s %-22s %s" $name $value $limit $verdict]
}

# READ
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# UTILIZATION
# The band holds the floorplan, so the clock tree and the hold buffers of a
# routed design, which come after placement, are counted apart.
set cell_area 0.0
set later_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(hold|clkbuf)} [$inst getName]]} {
    set later_area [expr {$later_area + $area}]
    lappend cells $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set free_area [expr {$core_width * $core_height}]

# The control processor tile is the top's one hard placement blockage, and
# its area is not counted as free.
set tile ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set tile [$blockage getBBox]
  }
}
if {$tile ne ""} {
  set free_area [expr {$free_area - [um [expr {[$tile xMax] - [$tile xMin]}]] *
    [um [expr {[$tile yMax] - [$tile yMin]}]]}]
}
set utilization [expr {($cell_area + $macro_area) / $free_area}]

puts "Floorplan check of $level, $::env(CHECK_DEF)"
puts [format "%-30s %-24s %-22s %s" item value limit verdict]
figure core_um [format "%.2f x %.2f" $core_width $core_height]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure tree_and_hold_area_um2 [format %.1f $later_area]
if {$level eq "link_partition"} {
  # The outline is set at the target, and taps and repair buffers add up
  # to a few percent during placement.
  set target [dict get $config PARTITION_UTILIZATION]
  set low [expr {$target - 0.01}]
  set high [expr {$target + 0.04}]
  figure utilization [format %.3f $utilization] [format "%.2f to %.2f" $low $high] \
    [expr {$utilization >= $low && $utilization <= $high}]
  set aspect [expr {$core_height / $core_width}]
  figure aspect_height_to_width [format %.3f $aspect] "2.00 +- 0.02" [expr {abs($aspect - 2.0) <= 0.02}]
} else {
  figure utilization [format %.3f $utilization] "at most 0.70" [expr {$utilization <= 0.70}]
}

# ROUTING LAYERS
set allowed_top [expr {$level eq "link_partition" ? "M5" : "M7"}]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $allowed_top] getRoutingLevel]
figure max_routing_layer [dict get $config MAX_ROUTING_LAYER] $allowed_top \
  [expr {[dict get $config MAX_ROUTING_LAYER] eq $allowed_top}]
# Signal wires are counted from the DEF's NETS section, where each segment
# names its layer after ROUTED or NEW.
set high_wires 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\w+)} $line] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer != "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
close $channel
figure signal_wires_above_top $high_wires 0 [expr {$high_wires == 0}]
set high_pins 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
figure signal_pins_above_top $high_pins 0 [expr {$high_pins == 0}]
set supply_pin_layers [lsort -unique $supply_pin_layers]
set supply_layer [expr {$level eq "link_partition" ? "M5" : "M9"}]
figure supply_pin_layers $supply_pin_layers $supply_layer [expr {$supply_pin_layers eq $supply_layer}]

# SCAN FLOPS
set plain 0
set scan 0
set enables_tied 0
set spare_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  # Spare flops keep their scan pins tied and stay off the chains.
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {^SDF[HL]x} $name]} {
      incr spare_flops
    }
    continue
  }
  if {[regexp {^DFF[HL]QN} $name]} {
    incr plain
  } elseif {[regexp {^SDF[HL]x} $name]} {
    incr scan
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net == "NULL"} {
      incr enables_tied
      continue
    }
    foreach iterm [$enable_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr enables_tied
      }
    }
  }
}
figure scan_flops $scan "more than 0" [expr {$scan > 0}]
figure plain_flops_left $plain 0 [expr {$plain == 0}]
figure scan_enables_unconnected $enables_tied 0 [expr {$enables_tied == 0}]
if {$spare_flops > 0} {
  figure spare_flops_off_chains $spare_flops
}

# Each chain is followed from its scan_in port through the buffers and
# inverters of the repair and the SI pins of the flops, and its length is
# counted.
proc chain_step {net depth} {
  global chain_flop
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      set chain_flop [$iterm getInst]
      return [[$chain_flop findITerm QN] getNet]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set next [chain_step [$output getNet] [expr {$depth - 1}]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}

set chain_limit [dict get $config SCAN_CHAIN_LENGTH]
set chained 0
set longest 0
set chains 0
set scan_ports 0
set synchronizer_ends 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  incr scan_ports
  set net [$bterm getNet]
  set length 0
  set chain_flop ""
  while {$net != "NULL" && $length <= $scan} {
    set net [chain_step $net 40]
    if {$net eq ""} {
      break
    }
    incr length
  }
  if {$length > 0} {
    incr chains
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {[string match {*.stage1*} [$chain_flop getName]]} {
      incr synchronizer_ends
    }
  }
}
figure scan_chains "$chains on $scan_ports scan_in ports"
figure scan_flops_on_chains "$chained of $scan" "all" [expr {$chained == $scan}]
figure longest_scan_chain $longest "at most $chain_limit" [expr {$longest <= $chain_limit}]
figure chains_ending_on_stage1 $synchronizer_ends 0 [expr {$synchronizer_ends == 0}]

# MACROS AND HALOS
set halo_x [dict get $config MACRO_ROWS_HALO_X]
set halo_y [dict get $config MACRO_ROWS_HALO_Y]
set halo_faults 0
set orientation_faults 0
set fixed_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - round($halo_x * $units)}]
  set right [expr {[$box xMax] + round($halo_x * $units)}]
  set bottom [expr {[$box yMin] - round($halo_y * $units)}]
  set top [expr {[$box yMax] + round($halo_y * $units)}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      incr halo_faults
    }
  }
  if {![$macro isFixed]} {
    incr fixed_faults
  }
}
figure macros [llength $macros]
figure cells_in_macro_halos $halo_faults 0 [expr {$halo_faults == 0}]
figure macros_not_fixed $fixed_faults 0 [expr {$fixed_faults == 0}]

proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    return [expr {[$pin_box xMin] > $centre ? "east" : "west"}]
  }
}

if {$level eq "link_partition"} {
  set band_height [expr {([$core yMax] - [$core yMin]) / 4.0}]
  set columns [dict create]
  foreach macro $macros {
    set link [lindex [regexp -all -inline {\d+} [$macro getName]] end]
    set box [$macro getBBox]
    set band [expr {int(([$box yMin] - [$core yMin]) / $band_height)}]
    set top_band [expr {int(([$box yMax] - 1 - [$core yMin]) / $band_height)}]
    set side [pin_side $macro]
    figure "macro_link_$link" "[$macro getOrient] [format %.2f [um [$box xMin]]]" "MY, band $link, pins east" \
      [expr {[$macro getOrient] eq "MY" && $band == $link && $top_band == $link && $side eq "east"}]
    dict lappend columns [expr {$link % 2}] [$box xMin]
  }
  set west [lsort -unique [dict get $columns 0]]
  set east [lsort -unique [dict get $columns 1]]
  set stagger [dict get $config MACRO_COLUMN_STAGGER]
  set shift [expr {[llength $west] == 1 && [llength $east] == 1 ? [um [expr {$east - $west}]] : -1}]
  figure column_stagger_um [format %.2f $shift] "$stagger +- 0.5" [expr {abs($shift - $stagger) <= 0.5}]
} else {
  if {$tile eq ""} {
    figure tile_blockage missing present 0
  } else {
    figure tile_um [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$tile xMin]] [um [$tile yMin]] \
      [um [$tile xMax]] [um [$tile yMax]]] "north-east quarter" \
      [expr {2 * [$tile xMin] == [$die xMax] && 2 * [$tile yMin] == [$die yMax] &&
        [$tile xMax] == [$die xMax] && [$tile yMax] == [$die yMax]}]

    # Every signal layer of the top must be closed over the tile
    set closed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] - [$tile xMin] <= 200 && [$box yMin] - [$tile yMin] <= 200 &&
          [$box xMax] >= [$tile xMax] && [$box yMax] >= [$tile yMax]} {
        lappend closed [[$box getTechLayer] getName]
      }
    }
    set open {}
    for {set level_index 1} {$level_index <= $top_level} {incr level_index} {
      if {"M$level_index" ni $closed} {
        lappend open M$level_index
      }
    }
    figure tile_open_layers [expr {$open eq "" ? "none" : $open}] none [expr {$open eq ""}]
    set inside 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > [$tile xMin] && [$box yMax] > [$tile yMin]} {
        incr inside
      }
    }
    figure cells_in_tile $inside 0 [expr {$inside == 0}]
  }

  # PARTITIONS
  set partitions {}
  set banks {}
  foreach macro $macros {
    switch -- [[$macro getMaster] getName] {
      link_partition     { lappend partitions [list [[$macro getBBox] yMin] $macro] }
      fakeregfile_128x64 { lappend banks $macro }
    }
  }
  figure partitions [llength $partitions] 4 [expr {[llength $partitions] == 4}]
  set partitions [lsort -integer -index 0 $partitions]
  set channels {}
  set previous ""
  set index 0
  foreach entry $partitions {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    set edge_gap [um [expr {[$box xMin] - [$die xMin]}]]
    figure "partition_$index" "[$macro getName] [$macro getOrient]" "u_partition_$index R0" \
      [expr {[$macro getName] eq "u_partition_$index" && [$macro getOrient] eq "R0"}]
    figure "partition_${index}_west_gap_um" [format %.2f $edge_gap] "4.5 to 5.5" \
      [expr {$edge_gap >= 4.5 && $edge_gap <= 5.5}]
    if {$previous ne ""} {
      lappend channels [um [expr {[$box yMin] - [$previous yMax]}]]
    }
    if {$tile ne "" && [$box yMax] > [$tile yMin]} {
      lappend channels [um [expr {[$tile xMin] - [$box xMax]}]]
    }
    set previous $box
    incr index
  }
  set narrow [lsort -real $channels]
  figure partition_channels_um [format "%.2f to %.2f" [lindex $narrow 0] [lindex $narrow end]] "10 to 12" \
    [expr {[llength $channels] > 0 && [lindex $narrow 0] >= 10.0 && [lindex $narrow end] <= 12.0}]

  # RING BANKS
  # Every bank lies in the south-east quarter, and its pin edge faces the pin
  # edge of its neighbour across a logic channel of 10 to 12 um.
  figure ring_banks [llength $banks] 16 [expr {[llength $banks] == 16}]
  set outside 0
  set facing_faults 0
  set bank_channels {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] < [$die xMax] / 2 || [$box yMax] > [$die yMax] / 2} {
      incr outside
    }
    set side [pin_side $bank]
    set partner ""
    foreach other $banks {
      set other_box [$other getBBox]
      if {$other eq $bank || [$other_box yMin] != [$box yMin]} {
        continue
      }
      set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
      if {$gap > 0 && ($partner eq "" || $gap < $partner_gap)} {
        set partner $other
        set partner_gap $gap
      }
    }
    if {$partner eq "" || [pin_side $partner] eq $side} {
      incr facing_faults
      continue
    }
    lappend bank_channels [um $partner_gap]
  }
  set narrow [lsort -real $bank_channels]
  figure banks_outside_quarter $outside 0 [expr {$outside == 0}]
  figure banks_not_facing $facing_faults 0 [expr {$facing_faults == 0}]
  figure bank_channels_um [format "%.2f to %.2f" [lindex $narrow 0] [lindex $narrow end]] "10 to 12" \
    [expr {[llength $bank_channels] > 0 && [lindex $narrow 0] >= 10.0 && [lindex $narrow end] <= 12.0}]

  # WEST-EDGE PORT BUFFERS
  # Every PHY port drives exactly one buffer, which stands in the strip of
  # rows between the die edge and the partitions.
  set strip_right [[[lindex $partitions 0 1] getBBox] xMin]
  set ports 0
  set buffer_faults 0
  # Clock ports are left out, because their buffer is the root of the tree.
  foreach bterm [$block getBTerms] {
    if {![regexp {^rx_(data|rst_n)_} [$bterm getName]]} {
      continue
    }
    incr ports
    set loads [[$bterm getNet] getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]] ||
        [[$inst getBBox] xMax] > $strip_right} {
      incr buffer_faults
      if {$buffer_faults <= 5} {
        puts "  [$bterm getName] drives [llength $loads] pins, first [$inst getName] at x [um [[$inst getBBox] xMin]]"
      }
    }
  }
  figure west_port_buffers_misplaced "$buffer_faults of $ports" 0 [expr {$ports > 0 && $buffer_faults == 0}]
}

# PIN SIDES
set side_faults 0
set band_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge other
  if {$x <= [$die xMin] + 100} { set edge west }
  if {$x >= [$die xMax] - 100} { set edge east }
  if {$y <= [$die yMin] + 100} { set edge south }
  if {$y >= [$die yMax] - 100} { set edge north }
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> base index
  if {$index < 0} {
    set base $name
  }
  if {$level eq "link_partition"} {
    set wanted [expr {[string match rx_* $base] ? "west" : "east"}]
    set band -1
    switch -- $base {
      rx_data { set band [expr {$index / 66}] }
      word_data { set band [expr {$index / 64}] }
      link_status { set band [expr {$index / 32}] }
      link_words { set band [expr {$index / 7}] }
    }
    if {$band >= 0} {
      set low [expr {[$core yMin] + $band * $band_height}]
      if {$y < $low || $y > $low + $band_height} {
        incr band_faults
      }
    }
  } else {
    if {$tile ne "" && ((abs($x - [$tile xMin]) <= 400 && $y >= [$tile yMin]) ||
        (abs($y - [$tile yMin]) <= 400 && $x >= [$tile xMin]))} {
      set edge notch
      set corner_distance [um [expr {abs($x - [$tile xMin]) + abs($y - [$tile yMin])}]]
    }
    switch -regexp -- $base {
      {^rx_} { set wanted west }
      {^ring_} { set wanted east }
      {^(crossing_zero|scan_\w+|test_mode)$} { set wanted south }
      {^(h\w+|irq)$} { set wanted notch }
      {^(clk_core|core_rst_n|hresetn)$} {
        set wanted notch
        if {$edge eq "notch" && $corner_distance > 10.0} {
          set edge "notch, [format %.1f $corner_distance] um from the inner corner,"
        }
      }
      default { set wanted "a listed edge" }
    }
  }
  if {$edge ne $wanted} {
    incr side_faults
    if {$side_faults <= 5} {
      puts "  $name on the $edge edge, wanted $wanted"
    }
  }
}
figure pins_on_wrong_side $side_faults 0 [expr {$side_faults == 0}]
if {$level eq "link_partition"} {
  figure link_pins_outside_band $band_faults 0 [expr {$band_faults == 0}]
}

# RESULT
if {$failures > 0} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: passed"
