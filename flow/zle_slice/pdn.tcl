add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the supply
# across the block, and the M6 straps are its pins, which the top's M7
# straps reach through vias. Most of the drop is along the thin rails
# between M5 straps, and the slice has 0.8% of the supply for its own drop,
# so the M5 pitch is half the platform's 5.4 um. The top's vias from M7
# onto these straps need a cut pitch of at least 0.078 um, or the V6 cuts
# break the kit's 45 nm spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# Their VDD and VSS pins are M4 bars across the whole macro. The core's M5
# straps pass over every SRAM and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}
