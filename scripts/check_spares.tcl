set skip_libraries 1
source [file dirname [info script]]/read_level.tcl
source $::env(LAYOUT_DIR)/scripts/scan_common.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failed 0

# TARGETS
# A register must have a cluster within the reach, and each clock a cluster
# of its own. CHECK_SPARE_REACH overrides the reach, to see the check fail.
switch -- $level {
  link_partition { set reach 30.0; set clocks {clk_core rx_clk} }
  default        { set reach 50.0; set clocks {clk_core hclk} }
}
if {[info exists ::env(CHECK_SPARE_REACH)]} {
  set reach $::env(CHECK_SPARE_REACH)
}
set spare_kinds {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1 SDFHx1 SDFLx1 TIELOx1}

proc center {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# SPARES
set standard_cells 0
set registers {}
set spare_cells 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr standard_cells
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $inst
    }
    continue
  }
  set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
  if {[lsearch -exact $spare_kinds $kind] < 0} {
    puts "SPARE MISS: $name is a $kind, which the mix does not hold"
    set failed 1
  }
  lappend members($cluster) $inst
  if {$kind eq "TIELOx1"} {
    set tie($cluster) [[$inst findITerm L] getNet]
    continue
  }
  incr spare_cells
}

if {$spare_cells == 0} {
  puts "SPARE MISS: no spare cells in $::env(CHECK_DEF)"
  exit 1
}

# CLUSTERS
# A cluster's place is the centre of its cells, and its clock that of its
# flops. A gate or flop input off the tie net is a spare in use.
puts [format "%-10s %9s %9s %-9s %5s %5s" cluster x_um y_um clock cells used]
set cluster_clocks {}
set report {}
foreach cluster [lsort [array names members]] {
  set xs 0.0
  set ys 0.0
  set clock ""
  set in_use 0
  foreach inst $members($cluster) {
    lassign [center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    if {$kind eq "TIELOx1"} {
      continue
    }
    set flop_clock ""
    set inputs_tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        set flop_clock [::scan_common::clock_root $iterm]
        continue
      }
      if {![info exists tie($cluster)] || [$iterm getNet] ne $tie($cluster)} {
        set inputs_tied 0
      }
      if {$pin eq "SI" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]]} {
            puts "SPARE MISS: [$inst getName] is stitched into a scan chain"
            set failed 1
          }
        }
      }
    }
    if {!$inputs_tied} {
      incr in_use
      lappend used [$inst getName]
    }
    if {[regexp {^SDF} $kind]} {
      if {[lsearch -exact $clocks $flop_clock] < 0} {
        puts "SPARE MISS: [$inst getName] is clocked by '$flop_clock', not by a clock of the level"
        set failed 1
      } elseif {$clock ne "" && $clock ne $flop_clock} {
        set clock mixed
      } else {
        set clock $flop_clock
      }
    }
    lappend report [format "  %-24s %-8s %8.2f %8.2f %s" [$inst getName] $kind $x $y \
      [expr {$flop_clock eq "" ? "-" : $flop_clock}]]
  }
  set count [llength $members($cluster)]
  set place($cluster) [list [expr {$xs / $count}] [expr {$ys / $count}]]
  lappend cluster_clocks $clock
  puts [format "spare_%-4s %9.2f %9.2f %-9s %5d %5d" $cluster {*}$place($cluster) $clock [expr {$count - 1}] $in_use]
}
foreach clock $clocks {
  if {[lsearch -exact $cluster_clocks $clock] < 0} {
    puts "SPARE MISS: no cluster has flops on $clock"
    set failed 1
  }
}

# DISTANCE
# Every register of the level to the nearest cluster
set worst 0.0
set worst_name ""
set beyond 0
foreach inst $registers {
  lassign [center $inst] x y
  set nearest ""
  foreach cluster [array names place] {
    lassign $place($cluster) cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    incr beyond
    if {$beyond <= 10} {
      puts [format "SPARE MISS: %s is %.1f um from the nearest cluster" [$inst getName] $nearest]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {$beyond > 0} {
  set failed 1
}

puts "Spare cells:"
foreach line $report {
  puts $line
}
puts [format "FIGURE spare_cells %d" $spare_cells]
puts [format "FIGURE spare_clusters %d" [array size members]]
puts [format "FIGURE spare_share_pct %.2f (of %d standard cells)" [expr {100.0 * $spare_cells / $standard_cells}] $standard_cells]
puts [format "FIGURE spare_cells_in_use %d" [llength $used]]
puts [format "FIGURE register_to_spare_max_um %.1f (limit %.0f, %s, %d registers)" $worst $reach $worst_name [llength $registers]]
if {$failed} {
  puts "SPARE CELLS FAIL"
  exit 1
}
puts "SPARE CELLS PASS"
