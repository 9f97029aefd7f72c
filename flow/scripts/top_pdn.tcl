# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE MESH
# Rails on M1 and M2, then straps on M5 to M9 that alternate in direction.
# The supply pins of the top are its M9 straps, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 17.28 -offset 4.32
# Straps of 1.6 um fall under the wide-metal rule, which wants 1.0 um
# between them along their length.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 34.56 -offset 8.64
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 34.56 -offset 8.64
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart where the rules want 45, and its M8 to
# M9 arrays break the wire rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A partition brings its supply pins on M5, and the top's M6 straps cross it.
# The halo keeps the top's own M5 straps and rails out of the partition.
define_pdn_grid -macro -cells link_partition -name partitions -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}

# RING BANKS
# The core's M5 straps run on over each bank, and this grid only adds the vias
# onto its M4 supply bars.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells fakeregfile_128x64 -name banks -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}
