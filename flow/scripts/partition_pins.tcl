# PORT GROUPS
# Every port is sorted by name into a band on the west or east edge. A port
# that fits no group stops the flow, so a new port gets a place on purpose.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [expr {[$die yMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set band_height [expr {([$core yMax] - [$core yMin]) / 4e3}]
set link_share 0.72

foreach side {west east} {
  foreach strip {links shared} {
    for {set band 0} {$band < 4} {incr band} {
      set groups($side,$strip,$band) {}
    }
  }
}
set middle_pins {}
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
  switch -glob -- $base {
    rx_data     { lappend groups(west,links,[expr {$index / 66}]) [list $index $name] }
    rx_clk -
    rx_rst_n    { lappend middle_pins $name }
    word_data   { lappend groups(east,links,[expr {$index / 64}]) [list $index $name] }
    link_status { lappend groups(east,links,[expr {$index / 32}]) [list $index $name] }
    link_words  { lappend groups(east,links,[expr {$index / 7}]) [list $index $name] }
    scan_*      -
    test_mode   { lappend groups(east,shared,0) [list 0 $name] }
    clk_core    -
    core_rst_n  -
    read_issue  -
    word_valid  -
    realign_*   -
    reg_req     -
    reg_write   -
    reg_ack     -
    reg_addr    { lappend groups(east,shared,1) [list 0 $name] }
    reg_wdata   { lappend groups(east,shared,2) [list 0 $name] }
    reg_rdata   { lappend groups(east,shared,3) [list 0 $name] }
    default     { lappend unplaced $name }
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 901 "Ports without a place on the partition edge: $unplaced"
}

# BAND REGIONS
# Link pins take the lower part of each band, and the shared control pins
# the rest, so every link's word_data leaves beside its own buffer.
proc pin_names {entries} {
  set names {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend names [lindex $entry 1]
  }
  return $names
}

for {set band 0} {$band < 4} {incr band} {
  set low [expr {$core_bottom + $band * $band_height}]
  set split [expr {$low + $link_share * $band_height}]
  set high [expr {$low + $band_height}]
  set west $groups(west,links,$band)
  set_io_pin_constraint -pin_names [pin_names $west] \
    -region [format "left:%.3f-%.3f" [expr {$low + 0.5}] [expr {$high - 0.5}]]
  set_io_pin_constraint -group -order -pin_names [pin_names $west]
  set east $groups(east,links,$band)
  set_io_pin_constraint -pin_names [pin_names $east] \
    -region [format "right:%.3f-%.3f" [expr {$low + 0.5}] [expr {$split - 0.2}]]
  set shared $groups(east,shared,$band)
  set_io_pin_constraint -pin_names [pin_names $shared] \
    -region [format "right:%.3f-%.3f" [expr {$split + 0.2}] [expr {$high - 0.5}]]
}
set middle [expr {$core_bottom + 2 * $band_height}]
set_io_pin_constraint -pin_names $middle_pins \
  -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# PLACE
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
