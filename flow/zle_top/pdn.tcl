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

# pll supply site
# The PLL's supply straps cross the ring on M7, whose widest wire is
# 0.544 um. Fed at their north end, they alone dropped 6.2% at the PLL's
# 5.7 mA. So each also has an M8 pad and an M9 landing above it, 1.6 um
# wide, from the PLL's edge to 2 um beyond the ring, which takes the PLL's
# own bump. North of the ring the core's M8 and M9 straps keep 1.2 um from
# them, by blockages that last while the grid is drawn.
set dbu [$block getDbUnitsPerMicron]
set pll_box [$pll getBBox]
set ::pll_landing [dict create width [expr {round(1.6 * $dbu)}] y0 [expr {[$pll_box yMax] + round(0.2 * $dbu)}] \
  y1 [expr {[$pll_box yMax] + round(($::env(PLL_RING) + 2.0) * $dbu)}]]
set centres {}
foreach name {VDDPLL VSSPLL} {
  set box [lindex [[lindex [[[$pll findITerm $name] getMTerm] getMPins] 0] getGeometry] 0]
  lappend centres [expr {[$pll_box xMin] + ([$box xMin] + [$box xMax]) / 2}]
}
set clearance [expr {round(1.2 * $dbu)}]
set half_width [expr {[dict get $::pll_landing width] / 2}]
set ::pll_site_blockages {}
foreach layer {M8 M9} {
  lappend ::pll_site_blockages [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[tcl::mathfunc::min {*}$centres] - $half_width - $clearance}] [expr {[$pll_box yMax] + round($::env(PLL_RING) * $dbu)}] \
    [expr {[tcl::mathfunc::max {*}$centres] + $half_width + $clearance}] [expr {[dict get $::pll_landing y1] + $clearance}]]
}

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
