set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# A check of the layout alone sets skip_libraries before it sources this.
if {![info exists skip_libraries]} {
  set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
  source $::env(LAYOUT_DIR)/scripts/read_corner.tcl
  foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty $lib
  }
  if {$level ne "link_partition"} {
    read_liberty $::env(CHECK_VIEWS)/link_partition_$corner.lib
  }
}

# LAYOUT
if {![file exists $::env(CHECK_DEF)]} {
  puts "no database $::env(CHECK_DEF)"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
if {$level ne "link_partition"} {
  read_lef $::env(CHECK_VIEWS)/link_partition.lef
}
read_def $::env(CHECK_DEF)
