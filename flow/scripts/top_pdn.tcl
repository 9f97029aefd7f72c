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
# M8 and M9 carry the bump current across the block. Sign-off reads them
# at 0.4 ohm a square, and the rules allow straps of 2 um at most. The M9
# straps alternate rails 17.28 um apart, so that a staggered bump array
# lands each bump on a strap of its own rail, with VDD at both edges. M8
# crosses them every 4.32 um, alternating rails, so that M7 carries current
# no further than 4.32 um to M8. The first grid (straps of 1.6 um on M8 and
# M9 in pairs 2.6 um apart, 34.56 um between pairs) dropped 63.2 mV on VDD
# at the banks, with no VDD strap in the east 35 um (run top_signoff_first);
# single 2 um straps with the staggered bumps dropped 19.3 mV (run
# top_ir_single_straps).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 15.28 -pitch 34.56 -offset 4.2 \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart where the rules want 45, and its M8 to
# M9 arrays break the wire rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A partition brings its supply pins on M5 and draws about 27 mA a rail over
# 60 by 120 um. Sign-off feeds each partition's current into the middle of
# its M5 pins, so the top's M6 and M7 over a partition carry it from that
# line; with the core's M6 every 8.64 um and M7 every 17.28 um a rail, the
# partitions dropped 12.8 to 17.9 mV (run top_signoff_grid). Over each
# partition the top has its own M6 pairs every 4.32 um and M7 pairs every
# 8.64 um, which meet the core's M8. The halo keeps the top's own M5 straps
# and rails out of the partition.
define_pdn_grid -macro -cells link_partition -name partitions -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 2.16
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partitions -layers {M7 M8}

# RING BANKS
# A bank draws about 6 mA over its M4 supply bars, 0.096 um wide. With the
# core grid alone, the M5 straps crossed a bank once or twice a rail, and a
# bank column under no M7 strap of a rail dropped 5 to 9 mV more than one
# under such a strap (run top_ir_bundles). So each bank gets its own grid up
# to M7: five pairs of M5 straps 1.08 um apart over its middle, clear of the
# pin edges on either side, M6 pairs every 4.32 um, and two pairs of M7
# straps, which meet the core's M8 over the bank.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells fakeregfile_128x64 -name banks -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.56 \
  -number_of_straps 5
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 1.56 \
  -number_of_straps 2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid banks -layers {M7 M8}
