# SUPPLY TIES
# The two macro columns cut every row somewhere, so the rails west of the
# columns and those east of them only meet through the parent's straps. A
# short M4 tie for each net, at each band boundary where neither column has a
# macro body, joins the M5 straps across the columns so the grid is one piece.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set via [$tech findVia VIA45]

set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend buffers [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set buffers [lsort -integer -index 0 $buffers]
set west_edge [lindex [lsort -integer [lmap entry $buffers {[lindex $entry 1] xMax}]] 0]
set east_edge [lindex [lsort -integer -decreasing [lmap entry $buffers {[lindex $entry 1] xMin}]] 0]
set left [expr {$west_edge - 3000}]
set right [expr {$east_edge + 3000}]
set track 48
set width 72

set ties 0
for {set index 1} {$index < [llength $buffers]} {incr index} {
  set below [lindex $buffers [expr {$index - 1}] 1]
  set above [lindex $buffers $index 1]
  set middle [expr {([$below yMax] + [$above yMin]) / 2}]
  foreach net_name {VDD VSS} offset {-2 2} {
    set net [$block findNet $net_name]
    set y [expr {(($middle - 12) / $track + $offset) * $track + 12}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m4 $left [expr {$y - $width / 2}] $right [expr {$y + $width / 2}] STRIPE
    foreach strap [$net getSWires] {
      foreach box [$strap getWires] {
        if {[$box isVia] || [$box getTechLayer] != $m5} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > $left && $x < $right && [$box yMin] < $y && [$box yMax] > $y} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
    }
    incr ties
  }
}
puts [format "Supply ties: %d on M4 from x %.3f to %.3f" $ties [expr {$left / 1e3}] [expr {$right / 1e3}]]

source $::env(LAYOUT_DIR)/scripts/check_power.tcl
