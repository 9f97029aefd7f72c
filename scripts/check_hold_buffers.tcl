source [file dirname [info script]]/read_level.tcl
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {$level eq "link_partition" ? 8.0 : 10.0}]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

proc master_area {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# CELL AREA
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match $pattern [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

# PATH CLASSES
# Each buffer is charged to the worst hold path through its output. A path
# that starts or ends at a port, or at a partition pin at the top, crosses a
# partition boundary and counts as a crossing like a change of clock.
foreach kind {crossing macro scan other} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst $hold_buffers {
  set kind other
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set path [lindex [find_timing_paths -through [get_pins $output] -path_delay min] 0]
  if {$path ne ""} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_name [get_full_name $end]
    set end_cell [expr {[get_property $end is_port] ? "" : [get_cells -of_objects $end]}]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}]
    if {[string match */SI $end_name]} {
      set kind scan
    } elseif {$end_cell ne "" && [string match fakeregfile_* [get_property [get_lib_cells -of_objects $end_cell] name]]} {
      set kind macro
    } elseif {$end_cell eq "" || $start_cell eq "" ||
        [get_property $path startpoint_clock] ne [get_property $path endpoint_clock] ||
        [get_property [get_lib_cells -of_objects $end_cell] name] eq "link_partition" ||
        [get_property [get_lib_cells -of_objects $start_cell] name] eq "link_partition"} {
      set kind crossing
    }
  }
  set area($kind) [expr {$area($kind) + [master_area [$inst getMaster]]}]
  incr count($kind)
}

# RESULT
set total [expr {$area(crossing) + $area(macro) + $area(scan) + $area(other)}]
set share [expr {100.0 * $total / $cell_area}]
puts [format "FIGURE hold_buffers_%s %d" $level [llength $hold_buffers]]
puts [format "FIGURE hold_buffer_area_%s_um2 %.2f" $level $total]
puts [format "FIGURE cell_area_%s_um2 %.1f" $level $cell_area]
foreach kind {crossing macro scan other} {
  puts [format "FIGURE hold_share_%s_%s_pct %.2f" $kind $level [expr {100.0 * $area($kind) / $cell_area}]]
  puts [format "  %s paths: %d buffers, %.2f um2" $kind $count($kind) $area($kind)]
}
puts [format "FIGURE hold_share_%s_pct %.2f" $level $share]
if {[llength $hold_buffers] == 0} {
  puts "note: no cell named $pattern in $::env(CHECK_DEF), so no hold repair has run on it yet"
}
if {$share > $limit} {
  puts [format "HOLD BUFFERS FAIL: %.2f%% of cell area, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "HOLD BUFFERS PASS: %.2f%% of cell area, limit %.0f%%" $share $limit]
