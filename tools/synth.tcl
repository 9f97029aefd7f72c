set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The macros come last, because the first file sets the time unit.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Flops map to DFFHQN and DFFLQN, which the layout swaps for SDFH and SDFL.
# DFFHQx4 and DFFLQx4 have no scan twin, and only LVT flops are wanted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Paths between registers get 5% on top of the SDC's derate, to leave room
# for what placement and the clock tree lose. Port budgets count from the
# mean clock arrival at the registers, so no tree depth is charged at ports.
set_layout_estimate -figures {derate 0.05 latency 0}

# DESIGN
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
set top $::env(SYNTH_TOP)
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off can pair them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A speed grade's constraints read the released ones in the folder beside
# theirs, so the whole constraints folder may be read.
set constraints_dir [file dirname [file dirname [file normalize $::env(SYNTH_SDC)]]]
read_sdc -read_dir /opt/signoff -read_dir $constraints_dir $::env(SYNTH_SDC)

# SYNTHESIS
set out_dir $::env(SYNTH_DIR)
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_self_check > $out_dir/self_check.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 40 -format end > $out_dir/endpoints.rpt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 8 -to [all_registers -clock $name -data_pins] > $out_dir/paths_$name.rpt
}
report_cell_usage > $out_dir/cells.rpt
report_check_types > $out_dir/design_rules.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
