set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pll supply
# Each of VDDPLL and VSSPLL is an M7 strap as wide as its pin, from the pin
# straight north across the ring to 2 um beyond it, with an M8 pad and an M9
# landing above it from the PLL's edge, joined by vias along their length.
# The ring's blockages get a window on M8 and M9 over each, as they have on
# M7. The feed point is at the landing's south end, nearest the pin, where
# the drop read 0.9% against 1.1% at the landing's centre. Other supply
# metal must keep 0.2 um from the strap on M7 and 1 um from the pads on M8
# and M9.
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clk_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
set tech [[ord::get_db] getTech]
set landing_y0 [dict get $::pll_landing y0]
set landing_y1 [dict get $::pll_landing y1]
set half_width [expr {[dict get $::pll_landing width] / 2}]
foreach blockage $::pll_site_blockages {
  odb::dbObstruction_destroy $blockage
}

proc check_clear {block net layer_name x0 y0 x1 y1 clearance} {
  foreach other [$block getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$shape xMin] < $x1 + $clearance && [$shape xMax] > $x0 - $clearance \
            && [$shape yMin] < $y1 + $clearance && [$shape yMax] > $y0 - $clearance} {
          error "pll supply: [$other getName] on $layer_name is in the way of [$net getName]"
        }
      }
    }
  }
}

# Cuts a window from x0 to x1 into every blockage on the layer that covers
# part of the box.
proc open_window {block layer x0 y0 x1 y1} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer || [$box xMin] >= $x1 || [$box xMax] <= $x0
        || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    set tech_layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
    odb::dbObstruction_destroy $obstruction
    if {$box_x0 < $x0} {
      odb::dbObstruction_create $block $tech_layer $box_x0 $box_y0 $x0 $box_y1
    }
    if {$box_x1 > $x1} {
      odb::dbObstruction_create $block $tech_layer $x1 $box_y0 $box_x1 $box_y1
    }
  }
}

# Places cuts of a via over a box at the given pitch, a margin inside it.
proc place_cuts {wire via x0 y0 x1 y1 margin pitch} {
  for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
}

set pll_points {}
set window_margin [expr {round(0.1 * $dbu)}]
foreach name {VDDPLL VSSPLL} {
  set net [$block findNet $name]
  set box [lindex [[lindex [[[$pll findITerm $name] getMTerm] getMPins] 0] getGeometry] 0]
  set x0 [expr {[$pll_box xMin] + [$box xMin]}]
  set x1 [expr {[$pll_box xMin] + [$box xMax]}]
  set y0 [expr {[$pll_box yMin] + [$box yMin]}]
  set centre [expr {($x0 + $x1) / 2}]
  set pad_x0 [expr {$centre - $half_width}]
  set pad_x1 [expr {$centre + $half_width}]
  check_clear $block $net M7 $x0 $y0 $x1 $landing_y1 [expr {round(0.2 * $dbu)}]
  foreach layer {M8 M9} {
    check_clear $block $net $layer $pad_x0 $landing_y0 $pad_x1 $landing_y1 $dbu
    open_window $block $layer [expr {$pad_x0 - $window_margin}] $landing_y0 [expr {$pad_x1 + $window_margin}] $landing_y1
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M7] $x0 $y0 $x1 $landing_y1 STRIPE
  foreach layer {M8 M9} {
    odb::dbSBox_create $wire [$tech findLayer $layer] $pad_x0 $landing_y0 $pad_x1 $landing_y1 STRIPE
  }
  place_cuts $wire [$tech findVia VIA78] $x0 $landing_y0 $x1 $landing_y1 [expr {round(0.06 * $dbu)}] [expr {round(0.1 * $dbu)}]
  place_cuts $wire [$tech findVia VIA89] $pad_x0 $landing_y0 $pad_x1 $landing_y1 [expr {round(0.2 * $dbu)}] [expr {round(0.2 * $dbu)}]

  set point_x [expr {$centre / double($dbu)}]
  set point_y [expr {($landing_y0 + $half_width) / double($dbu)}]
  lappend pll_points [format {sources.%s = [["M9", %.3f, %.3f]]} $name $point_x $point_y]
  puts [format "pll supply: %s on M7 from (%.3f, %.3f), M8 and M9 from y %.3f, all to y %.3f, feed point at (%.3f, %.3f)" \
    $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$landing_y0 / double($dbu)}] \
    [expr {$landing_y1 / double($dbu)}] $point_x $point_y]
}

# bump feed points
# The bumps of each rail stand 50 um apart in x and y, and VSS's are offset by
# half that from VDD's. Each 16 um pad feeds every M9 strap of its net that
# runs under it, at three points along the strap. A pad that would touch the
# PLL ring or the PLL's landings, or find no strap of its net, is left out. The points are written
# for the sign-off configuration and as sources for the drop analysis.
set bump_pitch 50.0
set pad 16.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ring_x1 [expr {[$pll_box xMax] / double($dbu) + $::env(PLL_RING)}]
set corner_y1 [expr {$landing_y1 / double($dbu) + 1.2}]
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
      if {$bump_x - $pad / 2 < $ring_x1 && $bump_y - $pad / 2 < $corner_y1} {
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
