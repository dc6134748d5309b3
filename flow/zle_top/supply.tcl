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
set pll_points {}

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
  lappend pll_points [format {sources.%s = [["%s", %.3f, %.3f]]} $name [$layer getName] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($strap_y1 - 0.5 * $dbu) / double($dbu)}]]
  puts [format "pll supply: %s on %s from (%.3f, %.3f) to (%.3f, %.3f), feed point at (%.3f, %.3f)" \
    $name [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$strap_y1 / double($dbu)}] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($strap_y1 - 0.5 * $dbu) / double($dbu)}]]
}

# bump feed points
# The bumps of each rail stand 50 um apart in x and y, and VSS's are offset by
# half that from VDD's. Each 16 um pad feeds every M9 strap of its net that
# runs under it, at three points along the strap. A pad that would touch the
# PLL ring, or find no strap of its net, is left out. The points are written
# for the sign-off configuration and as sources for the drop analysis.
set bump_pitch 50.0
set pad 16.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ring_x1 [expr {[$pll_box xMax] / double($dbu) + $::env(PLL_RING)}]
set ring_y1 [expr {[$pll_box yMax] / double($dbu) + $::env(PLL_RING)}]
set toml [open $::env(REPORTS_DIR)/feed_points.toml w]
puts $toml "\[power\]"
foreach {name offset} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set pads 0
  for {set bump_x [expr {$core_x0 + $bump_pitch * (0.5 + $offset)}]} {$bump_x + $pad / 2 < $core_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y [expr {$core_y0 + $bump_pitch * (0.5 + $offset)}]} {$bump_y + $pad / 2 < $core_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      if {$bump_x - $pad / 2 < $ring_x1 && $bump_y - $pad / 2 < $ring_y1} {
        continue
      }
      set pad_points {}
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {abs($strap_x - $bump_x) > $pad / 2} {
          continue
        }
        foreach step {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $step}]
          if {$y > $strap_y0 && $y < $strap_y1} {
            lappend pad_points [format {["M9", %.3f, %.3f]} $strap_x $y]
          }
        }
      }
      if {[llength $pad_points]} {
        lappend points {*}$pad_points
        incr pads
      }
    }
  }
  puts $toml "sources.$name = \[[join $points {, }]\]"
  puts "feed points: $name has $pads pads and [llength $points] points on M9"
}
puts $toml [join $pll_points \n]
close $toml
