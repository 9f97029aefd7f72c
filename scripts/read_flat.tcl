# LIBRARIES
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
source $::env(LAYOUT_DIR)/scripts/read_corner.tcl
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}

# NETLISTS
# The partition's own netlist stands in for its view, so every register of
# both levels is timed in one design.
foreach netlist [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "no netlist $netlist"
    exit 1
  }
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design guillemot_cti

# PARASITICS
# The kit has one set of RC rules, so one SPEF serves both corners. Each
# partition copy gets the partition's own SPEF under its instance path.
proc read_flat_parasitics {} {
  if {[info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1"} {
    puts "note: no parasitics read, wires are ideal"
    return
  }
  set top_spef $::env(FLAT_TOP_SPEF)
  set partition_spef $::env(FLAT_PARTITION_SPEF)
  foreach spef [list $top_spef $partition_spef] {
    if {![file exists $spef]} {
      puts "no parasitics $spef"
      exit 1
    }
  }
  read_spef $top_spef
  foreach instance {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
    read_spef -path $instance $partition_spef
  }
}
