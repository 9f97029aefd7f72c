# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE MESH
# Rails on M1 and M2 under every row, straps on M5 that carry the block pins
# the top connects to. No M4 straps, because M2 and M4 are the only
# east-west layers below M5 and the macros already take M4.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# DESKEW BUFFERS
# The core straps on M5 run on over each buffer, and this grid only adds the
# vias onto its M4 supply bars. Straps of a grid of its own would be cut off,
# because the halo holds no rows and so no rails to join them.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells fakeregfile_64x64 -name buffers -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid buffers -layers {M4 M5}
