source $::env(LAYOUT_DIR)/scripts/top_outline.tcl

# INSTANCES
# Partitions are mapped by the number in u_partition_N, banks by the number
# in g_bank[N].
set block [ord::get_db_block]
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set number [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
  switch -- $master {
    link_partition     { lappend partitions [list $number $inst] }
    fakeregfile_128x64 { lappend banks [list $number $inst] }
  }
}
if {[lsort -integer [lmap entry $partitions {lindex $entry 0}]] ne {0 1 2 3}} {
  utl::error FLW 972 "Expected partitions 0 to 3, found [llength $partitions]"
}
if {[llength $banks] != 16} {
  utl::error FLW 973 "Expected 16 ring banks, found [llength $banks]"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

# PARTITIONS
# Stacked along the west edge, partition 0 at the south.
foreach entry $partitions {
  lassign $entry index inst
  place_fixed $inst $west [expr {$south + $index * $pitch}] R0
}

# RING BANKS
# A 4 by 4 array in the south-east quarter. Columns stand in pairs whose pin
# edges face each other across a logic channel: the western bank of a pair is
# mirrored (MY) so its pins face east, the eastern one keeps them west. The
# pairs are one channel apart, and the array is centred in the quarter.
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1e3}]
set bank_height [expr {[$bank_master getHeight] / 1e3}]
set bank_channel $::env(BANK_CHANNEL)
set row_pitch [expr {ceil(($bank_height + $::env(BANK_ROW_GAP)) / $grid_y) * $grid_y}]
set array_width [expr {4 * $bank_width + 3 * $bank_channel}]
set array_height [expr {3 * $row_pitch + $bank_height}]
set array_left [expr {round(($tile_x + ($die_width - $tile_x - $array_width) / 2) / $grid_x) * $grid_x}]
set array_bottom [expr {round(($tile_y - $array_height) / 2 / $grid_y) * $grid_y}]

foreach entry $banks {
  lassign $entry number inst
  set column [expr {$number % 4}]
  set row [expr {$number / 4}]
  set x [expr {$array_left + $column * ($bank_width + $bank_channel)}]
  set x [expr {round($x / $grid_x) * $grid_x}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]

  # On the grid, an unmirrored bank's pins fall right under M5 tracks, and
  # the router then lands vias on them whose M4 ends crowd the supply bars
  # inside the bank. Five sites east puts the pins between the tracks, as
  # those of the mirrored banks are.
  if {$orientation eq "R0"} {
    set x [expr {$x + 5 * 0.054}]
  }
  place_fixed $inst $x [expr {$array_bottom + $row * $row_pitch}] $orientation
}

# CONTROL PROCESSOR TILE
# The tile is closed to cells and to every signal layer of the top. The grid
# on M8 and M9 passes over it to feed the tile.
# The routing blockage starts 0.1 um inside the tile, or it would cut the
# rails that run along the tile edge and serve the rows beside it.
create_blockage -region [list $tile_x $tile_y $die_width $die_height]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round(($tile_x + 0.1) * $units)}] [expr {round(($tile_y + 0.1) * $units)}] \
    [expr {round($die_width * $units)}] [expr {round($die_height * $units)}]
}

# The tap cell step cuts rows around macros but not under a blockage, so the
# rows in the tile are shortened here. North of the tile's south edge the
# signals of partitions 2 and 3 (about a thousand) run south through the
# channel beside the tile and over the partitions on M6 and M7, so those rows
# end at the partitions' east edge and the channel holds wires alone.
set rows_end [expr {round(($west + $partition_width) * $units)}]
set tile_bottom [expr {round($tile_y * $units)}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_bottom || [$box xMax] <= $rows_end} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($rows_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  incr shortened
}
puts [format "Tile: blocked from (%.3f, %.3f) to (%.3f, %.3f), %d rows shortened to %.3f" \
  $tile_x $tile_y $die_width $die_height $shortened [expr {$rows_end / double($units)}]]
