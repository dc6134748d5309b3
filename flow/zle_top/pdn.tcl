set block [ord::get_db_block]

# supplies
# The PLL has a supply pair of its own, which joins nothing else.
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clk_pll"} {
    set pll $inst
  }
}
foreach {name type} {VDDPLL POWER VSSPLL GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
set pll_pattern "^[string map {. \\. \[ \\\[ \] \\\]} [$pll getName]]\$"
add_global_connection -net VDDPLL -inst_pattern $pll_pattern -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern $pll_pattern -pin_pattern {^VSSPLL$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 and straps on M5 and M6 serve the rows of the strips and
# the hub. M7 straps run over the whole core and drop onto the slices' M6
# straps. M8 and M9 are wide, to spread the current of each bump, and M9
# takes the bump feed points. The slices' obstructions cut the M5 and M6
# straps over them, and the ring's routing blockages keep every layer out of
# the PLL and its ring.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0

# The deck wants more room between the cuts of the upper vias than pdngen
# leaves by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# A slice's supply pins are its M6 straps. The top's M7 straps cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells zle_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
