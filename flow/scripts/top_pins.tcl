source $::env(LAYOUT_DIR)/scripts/top_outline.tcl

# PORT GROUPS
# Every port is sorted by name to an edge. A port that fits no group stops
# the flow, so a new port gets a place on purpose.
set block [ord::get_db_block]
set core_margin $::env(TOP_CORE_MARGIN)
set partition_band [expr {($partition_height - 2 * $core_margin) / 4.0}]

set south_pins {}
set east_pins {}
set corner_pins {}
set notch_pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set index -1
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set base $name
  }
  switch -regexp -matchvar match -- $base {
    {^rx_data_(\d)$} {
      lappend west_pins([lindex $match 1],[expr {$index / 66}]) [list $index $name]
    }
    {^rx_(clk|rst_n)_(\d)$} {
      lappend west_middle([lindex $match 2]) $name
    }
    {^ring_} { lappend east_pins [list $base $index $name] }
    {^(crossing_zero|scan_\w+|test_mode)$} { lappend south_pins [list $base $index $name] }
    {^(clk_core|core_rst_n|hresetn)$} { lappend corner_pins $name }
    {^(h\w+|irq)$} { lappend notch_pins [list $base $index $name] }
    default { lappend unplaced $name }
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 981 "Ports without a place on the top edge: $unplaced"
}

# WEST EDGE
# Each partition's PHY ports stand beside the band of the link they feed.
proc pin_names {entries} {
  set names {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend names [lindex $entry 1]
  }
  return $names
}

for {set index 0} {$index < 4} {incr index} {
  set bottom [expr {$south + $index * $pitch + $core_margin}]
  for {set band 0} {$band < 4} {incr band} {
    set low [expr {$bottom + $band * $partition_band}]
    set names [pin_names $west_pins($index,$band)]
    set_io_pin_constraint -pin_names $names \
      -region [format "left:%.3f-%.3f" [expr {$low + 0.5}] [expr {$low + $partition_band - 0.5}]]
    set_io_pin_constraint -group -order -pin_names $names
  }
  set middle [expr {$bottom + 2 * $partition_band}]
  set_io_pin_constraint -pin_names $west_middle($index) \
    -region [format "left:%.3f-%.3f" [expr {$middle - 1.5}] [expr {$middle + 1.5}]]
}

# EAST AND SOUTH EDGES
# The ring port takes the east edge below the tile, and the test ports and
# crossing_zero the south edge.
set names [lmap entry [lsort -dictionary -index 2 $east_pins] {lindex $entry 2}]
set_io_pin_constraint -pin_names $names \
  -region [format "right:%.3f-%.3f" [expr {$core_margin + 1.0}] [expr {$tile_y - 1.0}]]
set names [lmap entry [lsort -dictionary -index 2 $south_pins] {lindex $entry 2}]
set_io_pin_constraint -pin_names $names -region "bottom:*"

# NOTCH
# The AHB ports and the core clock and resets lie on the tile edges inside the
# die, so place_pins can't reach them and each is placed here. The inner
# corner gets the clock and resets, then the AHB ports run out along the
# south and west edges of the tile, four tracks apart.
set track_pitch 0.048                 ;# M4 and M5
set first_track 24                    ;# about 1 um from the corner
set notch_names [concat $corner_pins \
  [lmap entry [lsort -dictionary -index 2 $notch_pins] {lindex $entry 2}]]
set half [expr {([llength $notch_names] + 1) / 2}]
# The tile edge is off the track grid, so the pins count from the first M5
# track east of it, or the router's wires to them run off the tracks.
set column_start [expr {ceil($tile_x / $track_pitch) * $track_pitch + 0.012}]
set position 0
foreach name [lrange $notch_names 0 [expr {$half - 1}]] {
  set x [expr {$column_start + ($first_track + 4 * $position) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$tile_y - 0.15}]] \
    -pin_size {0.024 0.3}
  incr position
}
set position 0
set row_start [expr {ceil($tile_y / $track_pitch) * $track_pitch + 0.012}]
foreach name [lrange $notch_names $half end] {
  set y [expr {$row_start + ($first_track + 4 * $position) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$tile_x - 0.15}] $y] \
    -pin_size {0.3 0.024}
  incr position
}

# PLACE
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
