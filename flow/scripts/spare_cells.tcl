# SPARE CELLS
# Runs after global placement and scan stitching. Clusters of one mix stand on
# a grid over the standard-cell area.
# Gate inputs go to the cluster's tie cell, and gates, ties and tie nets are
# dont_touch. Flops are left free, because the tree builder reconnects their
# clock pins, and they are not stitched into any chain.
source [file dirname [info script]]/scan_common.tcl

namespace eval ::spare {
  variable vt $::env(SPARE_VT)
  variable gates [list \
    INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 3 OR2x2 2 \
    AOI21x1 1 OAI21x1 4 XOR2x1 3]
  variable flops $::env(SPARE_FLOPS)

  # The net that a clock port drives to its registers, past any port buffer
  proc root_net {block port} {
    set net [[$block findBTerm $port] getNet]
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        return $net
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return $net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }

  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# REGISTERS BY CLOCK
set clocks $::env(SPARE_CLOCKS)
foreach clock $clocks {
  set registers($clock) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL"} {
    continue
  }
  set clock [::scan_common::clock_root $clock_pin]
  if {[info exists registers($clock)]} {
    lappend registers($clock) [$inst getLocation]
  }
}

# GRID
# SPARE_GRID divides the core into equal cells with a point at each centre.
# A point inside a macro, its halo or a blockage moves to the nearest clear
# spot on a 1 um grid, and a point serves the registers nearer to it than to
# any other. A point that serves no register gets no cluster.
set keepouts {}
set halo [expr {2 * $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] + $halo}]
set core_y0 [expr {[$core yMin] + $halo}]
set core_x1 [expr {[$core xMax] - $halo}]
set core_y1 [expr {[$core yMax] - $halo}]
lassign $::env(SPARE_GRID) columns rows
set width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {round([$core xMin] + ($column + 0.5) * $width)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $height)}]]
  }
}

set served [dict create]
foreach clock $clocks {
  foreach location $registers($clock) {
    lassign $location rx ry
    set nearest ""
    set nearest_distance 0
    foreach point $points {
      lassign $point px py
      set distance [expr {hypot($rx - $px, $ry - $py)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $point
        set nearest_distance $distance
      }
    }
    dict lappend served $nearest $clock
  }
}

set sites {}
set step [expr {$micron}]
foreach point $points {
  if {![dict exists $served $point]} {
    continue
  }
  lassign $point px py
  if {[::spare::inside $px $py $keepouts]} {
    set best ""
    set best_distance 0
    for {set x [expr {$core_x0 - $core_x0 % $step}]} {$x <= $core_x1} {incr x $step} {
      if {abs($x - $px) > 60 * $micron} {
        continue
      }
      for {set y [expr {$core_y0 - $core_y0 % $step}]} {$y <= $core_y1} {incr y $step} {
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {($best eq "" || $distance < $best_distance) && ![::spare::inside $x $y $keepouts]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 981 "No clear spot near the spare point at ($px, $py)"
    }
    set point $best
  }
  lappend sites [list $point [llength [dict get $served [list $px $py]]]]
}

# nearest_site returns the index of the site nearest to a location, with
# its distance, leaving out the site at index skip.
proc ::spare::nearest_site {sites location {skip -1}} {
  lassign $location rx ry
  set nearest -1
  set nearest_distance 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    if {$index == $skip} {
      continue
    }
    lassign [lindex $sites $index 0] px py
    set distance [expr {hypot($rx - $px, $ry - $py)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# SPARSE AREAS
# With SPARE_COVER set, a site goes, fewest registers first, while every
# register still has another site within that distance. Where the registers
# are sparse, as along the partitions, the grid is then thinned.
if {[info exists ::env(SPARE_COVER)]} {
  set cover [expr {$::env(SPARE_COVER) * $micron}]
  set all_registers {}
  foreach clock $clocks {
    lappend all_registers {*}$registers($clock)
  }
  foreach candidate [lsort -integer -index 1 $sites] {
    set index [lsearch -exact $sites $candidate]
    set removable 1
    foreach location $all_registers {
      lassign [::spare::nearest_site $sites $location] nearest
      if {$nearest != $index} {
        continue
      }
      lassign [::spare::nearest_site $sites $location $index] other distance
      if {$other < 0 || $distance > $cover} {
        set removable 0
        break
      }
    }
    if {$removable} {
      set sites [lreplace $sites $index $index]
    }
  }
}

# CLOCKS
# A cluster takes the clock of most registers that it is the nearest to.
set counts [dict create]
foreach clock $clocks {
  foreach location $registers($clock) {
    lassign [::spare::nearest_site $sites $location] nearest
    dict incr counts "$nearest $clock"
  }
}
set clusters {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  set total 0
  foreach clock $clocks {
    set served_count($clock) [expr {[dict exists $counts "$index $clock"] ? [dict get $counts "$index $clock"] : 0}]
    incr total $served_count($clock)
  }
  set shares [lmap clock $clocks {list $clock [expr {$total ? $served_count($clock) / double($total) : 0}]}]
  lassign [lindex $sites $index 0] px py
  lappend clusters [list $px $py [lindex [lsort -real -decreasing -index 1 $shares] 0 0] $shares]
}

# A clock that owns no cluster takes the one where its share is largest.
foreach clock $clocks {
  if {[lsearch -exact -index 2 $clusters $clock] >= 0} {
    continue
  }
  set best -1
  set best_share 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set share [lindex [lsearch -exact -inline -index 0 [lindex $clusters $index 3] $clock] 1]
    if {$share > $best_share} {
      set best $index
      set best_share $share
    }
  }
  if {$best < 0} {
    utl::error FLW 983 "No spare point serves a register of $clock"
  }
  lset clusters $best 2 $clock
}

# CELLS
# Each cluster is laid out in rows of seven around its point, and detailed
# placement legalizes it.
set row_height [expr {round(0.27 * $micron)}]
set step [expr {round(0.756 * $micron)}]
set index 0
set spare_count 0
foreach cluster $clusters {
  lassign $cluster px py clock
  set name [format "spare_%02d" $index]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$::spare::vt]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  [$tie findITerm L] connect $tie_net
  set clock_net [::spare::root_net $block $clock]

  set cells {}
  foreach {kind count} $::spare::gates {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [string tolower $kind] $kind gate]
    }
  }
  foreach {kind count} $::spare::flops {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [string tolower $kind] $kind flop]
    }
  }

  set slot 0
  set copies [dict create]
  foreach cell $cells {
    lassign $cell label kind role
    dict incr copies $label
    set master [$db findMaster ${kind}_ASAP7_75t_$::spare::vt]
    if {$master == "NULL"} {
      utl::error FLW 982 "No master ${kind}_ASAP7_75t_$::spare::vt for the spare mix"
    }
    set inst [odb::dbInst_create $block $master ${name}_${label}_[dict get $copies $label]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    set x [expr {$px + ($slot % 7 - 3) * $step}]
    set y [expr {$py + ($slot / 7 - 2) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$role eq "gate"} {
      $inst setDoNotTouch 1
    }
    incr slot
    incr spare_count
  }
  $tie setLocation [expr {$px + 4 * $step}] $py
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  puts [format "Spare: %s at (%.2f, %.2f) on %s, %d cells" $name \
    [expr {$px / double($micron)}] [expr {$py / double($micron)}] $clock [llength $cells]]
  incr index
}
puts "Spare: $index clusters, $spare_count cells"
