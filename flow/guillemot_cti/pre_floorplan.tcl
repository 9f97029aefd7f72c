source $::env(LAYOUT_DIR)/scripts/check_constraints.tcl
source $::env(LAYOUT_DIR)/scripts/top_outline.tcl

set core_margin $::env(TOP_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Outline: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $partition_width $partition_height $pitch [expr {$pitch - $partition_height}]]
puts [format "Outline: die %.3f x %.3f um, tile from (%.3f, %.3f)" \
  $die_width $die_height $tile_x $tile_y]
