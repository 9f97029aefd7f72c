set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK_DIR)
read_db $::env(HANDOFF_DB)

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $out_dir/${level}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $work_dir/$level.bloated.lef

# OUTLINE AND UPPER GRID
# The tile's quarter is the placement blockage that routing blockages cover,
# and the layers it takes are theirs. Those blockages start 0.1 um inside the
# quarter, so they are matched within 0.5 um of its corner. The supply straps
# on M8 and M9 are listed whole, since they are all that crosses the tile.
set block [ord::get_db_block]
set outline [open $work_dir/$level.outline w]
set die [$block getDieArea]
puts $outline "units [$block getDbUnitsPerMicron]"
puts $outline "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]
        && [$shape xMin] < [$box xMin] + 500 && [$shape yMin] < [$box yMin] + 500} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[llength $layers] > 0} {
    puts $outline "tile [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $outline "shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $outline
