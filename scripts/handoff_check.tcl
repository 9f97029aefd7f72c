# READ-BACK OF THE TIMING VIEWS
# Each view is read in its own catch, so that one run names every view that
# fails. A view that can't be read, or reads short, fails.
set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_LEVEL_DIR)
set failures {}
proc verdict {view ok message} {
  global failures
  if {$ok} {
    puts "ok   $view: $message"
  } else {
    puts "FAIL $view: $message"
    lappend failures $view
  }
}

# STANDARD CELLS AND MACROS
foreach lib [glob $::env(HANDOFF_CELL_DIR)/*.lib] {
  read_liberty $lib
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$level eq "link_partition"} {
  read_liberty $kit/fakeregfile_64x64.lib
} else {
  read_liberty $kit/fakeregfile_128x64.lib
  read_liberty $::env(HANDOFF_PARTITION_DIR)/link_partition_slow.lib
}

# NETLIST
set linked [expr {![catch {
  read_verilog $dir/$level.v
  link_design $level
} message]}]
if {$linked} {
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set cells [llength [get_cells *]]
  verdict $level.v [expr {$cells > 0}] "$cells instances, [llength $ports] ports"
} else {
  verdict $level.v 0 $message
}

# PARASITICS
# Every driver with a load must be annotated. The router writes no
# parasitics for a net without load, such as an adder's unused carry.
if {$linked} {
  if {[catch {read_spef $dir/$level.spef} message]} {
    verdict $level.spef 0 $message
  } else {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set summaries [regexp -all -inline {Found (\d+) (partially )?unannotated drivers} $text]
    if {[llength $summaries] != 6} {
      verdict $level.spef 0 "no annotation summary in the report"
    } else {
      set partial [lindex $summaries 4]
      set loaded 0
      set dangling 0
      foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
          verdict $level.spef 0 "unparsed line in the annotation report: $name"
          break
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
          incr loaded
        } else {
          incr dangling
        }
      }
      verdict $level.spef [expr {$loaded == 0 && $partial == 0}] \
        "$loaded unannotated drivers with a load, $partial partially annotated, $dangling without load"
    }
  }
}

# TIMING MODELS
# Each model must hold the level as one cell with a pin for every port.
foreach corner {slow typical fast} {
  set view ${level}_$corner.lib
  if {[catch {read_liberty $dir/$view} message]} {
    verdict $view 0 $message
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    verdict $view 0 "no cell $level in library ${level}_$corner"
    continue
  }
  # A bus is listed with its bits, so the bus names are dropped.
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set pins {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend pins $name
    }
  }
  set pins [lsort $pins]
  set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
  if {!$linked} {
    verdict $view 0 "no netlist to compare its [llength $pins] pins with"
  } elseif {$pins ne $ports} {
    verdict $view 0 "[llength $pins] pins against [llength $ports] ports of the netlist"
  } else {
    verdict $view [expr {$arcs > 0}] "[llength $pins] pins as the ports, $arcs timing arc sets"
  }
}

# CONSTRAINTS
if {$linked} {
  foreach mode {func shift} {
    set view ${level}_$mode.sdc
    if {[catch {read_sdc $dir/$view} message]} {
      verdict $view 0 $message
    } else {
      verdict $view [expr {[llength [all_clocks]] > 0}] "read, [llength [all_clocks]] clocks"
    }
  }
}

if {[llength $failures] > 0} {
  puts "HANDOFF TIMING VIEWS FAIL ($level): [join $failures {, }]"
  exit 1
}
puts "HANDOFF TIMING VIEWS PASS ($level)"
