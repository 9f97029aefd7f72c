# HELD ROUTE OF ECO 1
# A scratch session of the ECO stage. It reads the patched top as DEF, with
# every net of the list unrouted, and turns every other net that has wires
# into a special net whose shapes are special wires. The router takes
# special wires as fixed metal and routes no special net, so only the nets
# of the list get wires, and no released wire can move to make way. The
# stage then takes the listed nets' wires into its own database.
#
# Inputs from the environment: ECO1_HELD_DEF (the patched top),
# ECO1_HELD_NETS (one net name a line), ECO1_HELD_OUT (the routed DEF),
# ECO1_HELD_DRC (the router's report of what is left) and
# ECO1_HELD_RELEASED (the held nets that had to be released, a name a line).
source $::env(ECO1_ROUTER_HOOKS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_HELD_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO1_HELD_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set listed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO1 held route: no net $name"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    error "ECO1 held route: listed net $name is special or still has wires"
  }
  dict set listed $name $net
}

# Every other net is held. Its wire becomes special wires shape by shape:
# each segment and patch as a box on its layer, each via as the same via at
# the same place. A net without wires becomes special too, so that the
# router leaves it alone.
set held 0
set bare 0
set boxes 0
set vias 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
        incr vias
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
    incr held
  } else {
    incr bare
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}
puts "ECO1 held route: [dict size $listed] nets to route; $held nets held as $boxes special boxes and $vias vias; $bare held nets without wires"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The session has no constraints, so the routers know no clock: the clock
# nets of the list keep to the clock layers by name.
set clock_nets {}
dict for {name net} $listed {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
}
if {[llength $clock_nets] > 0} {
  eco1_clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $clock_nets
}
puts "ECO1 held route: [llength $clock_nets] clock nets kept to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
# The held wires take their tracks as metal, so the global router gets no
# adjustment on top of them.
global_route -congestion_iterations 60 -allow_congestion -verbose
# Where violations are left, a second call goes on from the wires of the
# first.
proc route {} {
  detailed_route -output_drc $::env(ECO1_HELD_DRC) {*}[eco1_route_options] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set file [open $::env(ECO1_HELD_DRC)]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $violations
}
set violations [route]
puts "ECO1 held route: $violations violations after the first call"
if {$violations > 0} {
  set violations [route]
  puts "ECO1 held route: $violations violations after the second call"
}

# RELEASE AT THE VIOLATIONS
# Where violations are still left, the held nets that the report names are
# released: each loses its special wires, becomes an ordinary net again and
# is routed anew with the rest, as few as the router asks for. Their names
# go to ECO1_HELD_RELEASED, so that the stage takes their wires too and
# counts them among the nets routed again.
set released {}
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set file [open $::env(ECO1_HELD_DRC)]
  set report [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    lappend released $name
  }
  global_route -end_incremental
  set violations [route]
  puts "ECO1 held route: [llength $names] held nets at the violations released, $violations violations left"
}
set file [open $::env(ECO1_HELD_RELEASED) w]
puts -nonewline $file [join $released "\n"]
close $file
write_def $::env(ECO1_HELD_OUT)
