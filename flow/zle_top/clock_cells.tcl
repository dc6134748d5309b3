set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Puts a cell on the free row site nearest to the east of (x, y) and fixes it
# there, out of any fence, so that placement builds around it.
proc fix_cell_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - $width < $x || [$box xMin] > $x + 100 * $dbu} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row]
    }
  }
  set row [lindex $nearest 1]
  set box [$row getBBox]
  set step [$row getSpacing]
  set site_x [expr {max([$box xMin], [$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step)}]
  while {$site_x + $width <= [$box xMax]} {
    set taken 0
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $site_x + $width && [$other_box xMax] > $site_x \
          && [$other_box yMin] < [$box yMin] + $height && [$other_box yMax] > [$box yMin]} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
    incr site_x $step
  }
  error "no free site for [$inst getName] near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# bypass mux
# The PLL output drives this one cell, placed just north of the ring above the
# PLL's clock pin, so that the output carries a short M5 wire and one input.
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clk_pll"} {
    set pll $inst
  }
}
set pll_clock [$pll findITerm clk_out]
set bypass_mux {}
foreach iterm [[$pll_clock getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend bypass_mux [$iterm getInst]
  }
}
if {[llength $bypass_mux] != 1} {
  error "the PLL output drives [llength $bypass_mux] cells, not one"
}
set pll_clock_x [expr {[lindex [$pll_clock getAvgXY] 1] / double($dbu)}]
set ring_y1 [expr {[[$pll getBBox] yMax] / double($dbu) + $::env(PLL_RING)}]
fix_cell_near [lindex $bypass_mux 0] [expr {$pll_clock_x - 0.5}] $ring_y1
puts "clock cells: bypass mux [[lindex $bypass_mux 0] getName] at [[lindex $bypass_mux 0] getLocation]"

# clock root
# The gate that drives the slices' clock pins is the root of the core clock
# tree. It is placed at the centre of the hub, where the eight port corners
# are equally far, which is 10 um or so from the die's centre since the west
# and south strips are the wider ones.
set grid_x0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zle_slice"} {
    continue
  }
  set slice $inst
  set box [$inst getBBox]
  if {$grid_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] grid_x0 grid_y0 grid_x1 grid_y1
  }
  set grid_x0 [expr {min($grid_x0, [$box xMin])}]
  set grid_y0 [expr {min($grid_y0, [$box yMin])}]
  set grid_x1 [expr {max($grid_x1, [$box xMax])}]
  set grid_y1 [expr {max($grid_y1, [$box yMax])}]
}
set root [driver_of [[$slice findITerm clk] getNet]]
# The gate is the RTL's ICGx2 in RVT. Its output drives the whole core tree,
# and with the RVT cell it took 140 to 165 ps at the slow corner (run top-24),
# so it becomes the larger SLVT gate of the same function and pins.
set gate_cell [[ord::get_db] findMaster $::env(CORE_GATE_CELL)]
if {$gate_cell eq "NULL" || ![string match ICG* [$gate_cell getName]]} {
  error "clock cells: no clock gate cell $::env(CORE_GATE_CELL)"
}
$root swapMaster $gate_cell
fix_cell_near $root [expr {($grid_x0 + $grid_x1) / 2.0 / $dbu}] [expr {($grid_y0 + $grid_y1) / 2.0 / $dbu}]
puts "clock cells: clock root [$root getName] ([[$root getMaster] getName]) at [$root getLocation]"

# synchronizers on the gate's input
# The lock synchronizer, which drives the gate's enable, and the core reset's
# stages take the ungated clock. They are fixed beside the gate, so that the
# gate's input net ends in one short branch at the hub's centre, clear of the
# tree behind the gate.
set gate_input [$root findITerm CLK]
lassign [$root getLocation] root_x root_y
set placed_syncs 0
foreach iterm [[$gate_input getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root || ![$iterm isInputSignal] || ![regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]} {
    continue
  }
  fix_cell_near $inst [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]
  incr placed_syncs
}
puts "clock cells: $placed_syncs synchronizer flops on [[$gate_input getNet] getName] fixed beside the clock root"
