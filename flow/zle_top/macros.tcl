set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc instances_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# slots
# The slots are laid out with channels a little under the 12 um at most that
# the floorplan allows, since each slot's corner then moves to the track grid
# by up to half a pitch.
set slices [instances_of zle_slice]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
set spacing [expr {$::env(CHANNEL) - 0.05}]
set column_x {}
set row_y {}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend column_x [expr {$::env(WEST_STRIP) + $slot * ($slice_width + $spacing)}]
  lappend row_y [expr {$::env(SOUTH_STRIP) + $slot * ($slice_height + $spacing)}]
}

# A slice's pins lie on its M5 tracks (south edge) and M4 tracks (west edge).
# They stay on the top's tracks when the copy's corner is a whole number of
# pitches from the die's origin, or, for a copy flipped along that axis, twice
# the track offset less the slice's size.
proc on_tracks {position size flipped layer axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pitch [expr {$step / double($dbu)}]
  set offset [expr {$origin / double($dbu)}]
  set residue [expr {$flipped ? fmod(2 * $offset - $size, $pitch) : 0.0}]
  return [expr {$residue + round(($position - $residue) / $pitch) * $pitch}]
}

# slices clockwise from the south-west slot
# A slice has its ports at its south-west corner in R0, and each copy is
# turned so that this corner touches a corner of the hub. Each corner slot
# shares its hub corner with the edge slot before it going clockwise.
set slots {
  {0 0 R180}
  {0 1 R180}
  {0 2 MY}
  {1 2 MY}
  {2 2 R0}
  {2 1 R0}
  {2 0 MX}
  {1 0 MX}
}
foreach inst $slices slot $slots {
  lassign $slot column row orientation
  set x [on_tracks [lindex $column_x $column] $slice_width [expr {$orientation in {MY R180}}] M5 x]
  set y [on_tracks [lindex $row_y $row] $slice_height [expr {$orientation in {MX R180}}] M4 y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# pll
# It sits in the south-west corner with its pins facing north, one ring width
# in from both die edges. Its x is on the M5 track pitch, so that its M5 pins
# are on tracks.
set plls [instances_of clk_pll]
if {[llength $plls] != 1} {
  error "expected one PLL, found [llength $plls]"
}
set pll [lindex $plls 0]
set ring $::env(PLL_RING)
set m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set pll_x [expr {ceil($ring / $m5_pitch) * $m5_pitch}]
place_macro -macro_name [$pll getName] -location [list $pll_x $ring] -orientation R0 -exact

foreach inst [concat $slices $pll] {
  $inst setPlacementStatus FIRM
}

# pll ring
# The ring is a hard placement blockage and a routing blockage on every
# layer. On its north side the blockage leaves a window over each PLL pin, on
# the pin's own layer, so that only the PLL's nets reach it, straight from
# the north.
lassign [size_of $pll] pll_width pll_height
set pll_x0 [expr {[[$pll getBBox] xMin] / double($dbu)}]
set pll_y0 [expr {[[$pll getBBox] yMin] / double($dbu)}]
set pll_x1 [expr {$pll_x0 + $pll_width}]
set pll_y1 [expr {$pll_y0 + $pll_height}]
set ring_x0 [expr {max(0.0, $pll_x0 - $ring)}]
set ring_y0 [expr {max(0.0, $pll_y0 - $ring)}]
set ring_x1 [expr {$pll_x1 + $ring}]
set ring_y1 [expr {$pll_y1 + $ring}]
create_blockage -region [list $ring_x0 $ring_y0 $ring_x1 $ring_y1]

set openings [dict create]
foreach iterm [$pll getITerms] {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {$pll_x0 + [$box xMin] / double($dbu) - 0.1}]
      set x1 [expr {$pll_x0 + [$box xMax] / double($dbu) + 0.1}]
      dict lappend openings $layer [list $x0 $x1]
    }
  }
}

proc block_span {layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  block_span $layer $ring_x0 $ring_y0 $pll_x0 $ring_y1
  block_span $layer $pll_x1 $ring_y0 $ring_x1 $ring_y1
  block_span $layer $pll_x0 $ring_y0 $pll_x1 $pll_y0
  set x $pll_x0
  if {[dict exists $openings $layer]} {
    foreach opening [lsort -real -index 0 [dict get $openings $layer]] {
      lassign $opening open_x0 open_x1
      block_span $layer $x $pll_y1 $open_x0 $ring_y1
      set x $open_x1
    }
  }
  block_span $layer $x $pll_y1 $pll_x1 $ring_y1
}
puts [format "floorplan: PLL at (%.3f, %.3f), ring (%.3f, %.3f) to (%.3f, %.3f)" \
  $pll_x0 $pll_y0 $ring_x0 $ring_y0 $ring_x1 $ring_y1]

# channels
# The channels carry only slice nets to the hub and take no cells. Each
# spans from the nearest slice edge on one side to the farthest on the other.
set east_edges [dict create]
set west_edges [dict create]
set north_edges [dict create]
set south_edges [dict create]
foreach inst $slices slot $slots {
  lassign $slot column row
  set box [$inst getBBox]
  dict lappend west_edges $column [expr {[$box xMin] / double($dbu)}]
  dict lappend east_edges $column [expr {[$box xMax] / double($dbu)}]
  dict lappend south_edges $row [expr {[$box yMin] / double($dbu)}]
  dict lappend north_edges $row [expr {[$box yMax] / double($dbu)}]
}
set grid_x0 [tcl::mathfunc::min {*}[dict get $west_edges 0]]
set grid_x1 [tcl::mathfunc::max {*}[dict get $east_edges 2]]
set grid_y0 [tcl::mathfunc::min {*}[dict get $south_edges 0]]
set grid_y1 [tcl::mathfunc::max {*}[dict get $north_edges 2]]
foreach slot {0 1} {
  set next [expr {$slot + 1}]
  set channel_x0 [tcl::mathfunc::min {*}[dict get $east_edges $slot]]
  set channel_x1 [tcl::mathfunc::max {*}[dict get $west_edges $next]]
  set channel_y0 [tcl::mathfunc::min {*}[dict get $north_edges $slot]]
  set channel_y1 [tcl::mathfunc::max {*}[dict get $south_edges $next]]
  create_blockage -region [list $channel_x0 $grid_y0 $channel_x1 $grid_y1]
  create_blockage -region [list $grid_x0 $channel_y0 $grid_x1 $channel_y1]
  puts [format "floorplan: channels up to %.3f um between columns %d and %d, %.3f um between rows %d and %d" \
    [expr {$channel_x1 - $channel_x0}] $slot $next [expr {$channel_y1 - $channel_y0}] $slot $next]
}
puts [format "floorplan: die %.3f um, slices %.3f x %.3f um, grid (%.3f, %.3f) to (%.3f, %.3f)" \
  $die_x1 $slice_width $slice_height $grid_x0 $grid_y0 $grid_x1 $grid_y1]
