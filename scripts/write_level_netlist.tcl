# READ
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeregfile_*.lef] {
  read_lef $lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

# NETLIST
# Fill, tap and decap cells have no function and no model in the simulator.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(CHECK_NETLIST)
