# READ
# The partition is timed alone from its DEF. The top is timed flat, from the
# netlists of both levels, so that insertion counts from the top's ports.
if {$::env(CHECK_LEVEL) eq "link_partition"} {
  source [file dirname [info script]]/read_level.tcl
  set partitions {""}
} else {
  source [file dirname [info script]]/read_flat.tcl
  set partitions {u_partition_0/ u_partition_1/ u_partition_2/ u_partition_3/}
}
read_sdc $::env(CHECK_SDC)
set database $::env(CHECK_DATABASE)

# TREE PRESENCE
# A clock net that still reaches more than 100 register clock pins directly
# has had no tree built on it.
set unbuilt {}
foreach clock_port [get_ports -quiet {clk_core rx_clk rx_clk_*}] {
  set nets [get_nets -of_objects $clock_port]
  set widest 0
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach net $nets {
      set sinks 0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        incr sinks
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
          lappend following {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set widest [expr {max($widest, $sinks)}]
    }
    set nets $following
  }
  if {$widest > 100} {
    lappend unbuilt "[get_full_name $clock_port] ($widest sinks on one net)"
  }
}
if {[llength $unbuilt] > 0} {
  puts "no clock tree in $database: [join $unbuilt {, }]"
  puts "CLOCK TREE FAIL"
  exit 1
}

# ARRIVALS
set_propagated_clock [all_clocks]
if {$::env(CHECK_LEVEL) ne "link_partition"} {
  read_flat_parasitics
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Latency of each register clock pin at its active edge, without the edge
# time. Macro clock pins are left out, because they are clocked early on
# purpose.
proc latencies {clock_name prefix} {
  set clock [get_clocks $clock_name]
  set half [expr {[get_property $clock period] / 2.0}]
  set result {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {![string match "${prefix}*" $name]} {
      continue
    }
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match fakeregfile_* $cell]} {
      continue
    }
    if {[regexp {^(SDFL|DFFL|DLL)} $cell]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $half}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    lappend result $arrival
  }
  return $result
}

set failures 0
proc figure {name value limit} {
  global failures
  set ok [expr {$value <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "FIGURE %s %.1f" $name $value]
  puts [format "  limit %.0f ps, %s" $limit [expr {$ok ? "ok" : "FAIL"}]]
}
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# CORE CLOCK
set index 0
foreach prefix $partitions {
  set values [latencies clk_core $prefix]
  set label [expr {$prefix eq "" ? "partition" : "partition_$index"}]
  figure clk_core_skew_${label}_ps [spread $values] 80
  incr index
}
if {$::env(CHECK_LEVEL) ne "link_partition"} {
  set values [latencies clk_core ""]
  figure clk_core_skew_levels_ps [spread $values] 100
  figure clk_core_insertion_ps [tcl::mathfunc::max {*}$values] 595
}

# LINK CLOCKS
foreach clock [get_clocks -quiet {rx_clk rx_clk_*}] {
  set name [get_name $clock]
  set values [latencies $name ""]
  figure ${name}_skew_ps [spread $values] 80
  figure ${name}_insertion_ps [tcl::mathfunc::max {*}$values] 350
}

if {$failures > 0} {
  puts "CLOCK TREE FAIL: $failures figures over their limits"
  exit 1
}
puts "CLOCK TREE PASS"
