set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pll supply
# Each of VDDPLL and VSSPLL is an M7 strap as wide as its pin, from the pin
# straight north across the ring to 2 um beyond it, where its feed point is.
# No other shape may come within 0.2 um of it on M7.
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clk_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
set strap_y1 [expr {[$pll_box yMax] + round(($::env(PLL_RING) + 2.0) * $dbu)}]
set clearance [expr {round(0.2 * $dbu)}]

foreach name {VDDPLL VSSPLL} {
  set net [$block findNet $name]
  set iterm [$pll findITerm $name]
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set x0 [expr {[$pll_box xMin] + [$box xMin]}]
  set x1 [expr {[$pll_box xMin] + [$box xMax]}]
  set y0 [expr {[$pll_box yMin] + [$box yMin]}]
  foreach other [$block getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape xMin] < $x1 + $clearance && [$shape xMax] > $x0 - $clearance \
            && [$shape yMin] < $strap_y1 + $clearance && [$shape yMax] > $y0} {
          error "pll supply: [$other getName] on [$layer getName] is in the way of the $name strap"
        }
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $strap_y1 STRIPE
  puts [format "pll supply: %s on %s from (%.3f, %.3f) to (%.3f, %.3f), feed point at (%.3f, %.3f)" \
    $name [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$strap_y1 / double($dbu)}] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($strap_y1 - 0.5 * $dbu) / double($dbu)}]]
}
