# DESKEW BUFFERS
# The buffers are found by master and mapped to their link by the last number
# in the instance name (g_link[2]... is link 2).
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] == 0} {
    utl::error FLW 911 "No link number in deskew buffer [$inst getName]"
  }
  lappend buffers [list [lindex $numbers end] $inst]
}
set links [lsort -integer [lmap entry $buffers {lindex $entry 0}]]
if {$links ne {0 1 2 3}} {
  utl::error FLW 912 "Expected deskew buffers of links 0 to 3, found links {$links}"
}

# COLUMNS
# Links 0 and 2 stand in the west column and links 1 and 3 one stagger
# further east, so each column is open over half its height. The pair is
# centred at 55% of the core width, leaving the wider west half to the
# receivers.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - $core_left}]
set band_height [expr {([$core yMax] - $core_bottom) / 4}]
set stagger [expr {round($::env(MACRO_COLUMN_STAGGER) * 1000)}]

set master [[lindex $buffers 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set pair_left [expr {$core_left + 0.55 * $core_width - ($stagger + $macro_width) / 2.0}]
set west_x [expr {$core_left + round(($pair_left - $core_left) / $site_width) * $site_width}]
set east_x [expr {$west_x + round(double($stagger) / $site_width) * $site_width}]

# PLACE
# Each buffer is mirrored about its vertical axis (MY), so the pin edge faces
# east toward the read side.
foreach entry $buffers {
  lassign $entry link inst
  set x [expr {$link % 2 == 0 ? $west_x : $east_x}]
  set band_bottom [expr {$core_bottom + $link * $band_height}]
  set offset [expr {round(($band_height - $macro_height) / 2.0 / $row_height) * $row_height}]

  # The M4 pins stand 48 nm apart like the M4 tracks, so the buffer's origin
  # goes to a multiple of 48 nm, or the router finds no access to them. That
  # is off the row grid, which is harmless because the halo cuts the rows.
  set y [expr {round(($band_bottom + $offset) / 48.0) * 48}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
    -orientation MY -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro: link %d %s at (%.3f, %.3f) %s" $link [$inst getName] \
    [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [$inst getOrient]]
}
