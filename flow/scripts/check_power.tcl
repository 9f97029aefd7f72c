# SUPPLY CONNECTIVITY
# check_power_grid fails on any shape or pin that is cut off from the rest of
# its net, so the grid must be one piece inside the level.
foreach net {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/grid_$net.rpt
  if {[catch {check_power_grid -net $net -floorplanning \
        -error_file $error_file} message]} {
    utl::error FLW 931 "Supply net $net is not connected: $message"
  }
}

# MACRO SUPPLY PINS
# Every macro must have vias landing on its own supply bars, on both nets.
proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via == "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set pin_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} && [$mterm getName] eq $net_name} {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            lappend pin_layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    set landing 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [via_bottom_layer $sbox] ni $pin_layers} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr landing
        }
      }
    }
    puts "Supply check: [$inst getName] $net_name $landing vias"
    if {$landing == 0} {
      utl::error FLW 932 "[$inst getName] has no via onto its $net_name pins"
    }
  }
}
