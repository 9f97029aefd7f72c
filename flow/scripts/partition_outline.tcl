# CELL AND MACRO AREA
# Flops are counted at the area of their scan twin, because the swap comes
# after the outline is fixed.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / 1e3)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin == "NULL"} {
      set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE OUTLINE
# A 1:2 core, long side north-south, at the target utilization. Buffers of
# neighbouring bands stand in different columns, so their end halos may
# overlap. Each band must hold its buffer and one end halo, which keeps a
# halo of routing space between the ends of any two buffers.
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / 1e3}]
set row_height [expr {[$site getHeight] / 1e3}]
set utilization $::env(PARTITION_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / 2.0)}]
set core_height [expr {2.0 * $core_width}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band_minimum [expr {$macro_height + $halo_y}]
if {$core_height < 4 * $band_minimum} {
  puts "Outline: height raised from [format %.2f $core_height] um to fit four bands"
  set core_height [expr {4 * $band_minimum}]
  set core_width [expr {$core_height / 2.0}]
}

set rows [expr {int(ceil($core_height / $row_height / 4.0)) * 4}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin $::env(PARTITION_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.2f" \
  $cell_area $macro_area $utilization]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %s" \
  $core_width $core_height $rows $::env(DIE_AREA)]
puts [format "Outline: utilization at this core %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
