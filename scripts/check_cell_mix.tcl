set skip_libraries 1
source [file dirname [info script]]/read_level.tcl
set block [ord::get_db_block]
set failures 0

# SLVT SHARE
# Taps, fill and decap cells are physical only and are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_%s_pct %.2f" $level $share]
puts "  $slvt of $cells cells, limit 32%"
if {$share > 32.0} {
  incr failures
}

# ROUTING LAYERS
# The floorplan check judges wires above the level's top layer. Here the
# layers in use are listed, and a database without signal wires fails,
# because it has nothing to judge yet. The router's database gives no
# shapes from a wire in Tcl, so the layers are read from the DEF's NETS
# section, where each segment names its layer after ROUTED or NEW.
set used [dict create]
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\w+)} $line] {
      dict incr used $layer
    }
  }
}
close $channel
set layers [lsort -dictionary [dict keys $used]]
if {[llength $layers] == 0} {
  puts "FIGURE signal_layers_$level none"
  puts "  no routed signal wires in $::env(CHECK_DEF), so the layers in use cannot be judged yet"
  incr failures
} else {
  puts "FIGURE signal_layers_$level [join $layers ,]"
}

if {$failures > 0} {
  puts "CELL MIX FAIL"
  exit 1
}
puts "CELL MIX PASS"
