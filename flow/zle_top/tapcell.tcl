set block [ord::get_db_block]

# rows under the pll ring and the channels
# Rows are cut away under every hard placement blockage, so that neither taps
# nor end caps land in the ring or a channel.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orientation HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $step
    }
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  cut_rows_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# rows beside the ring's rail obstructions
# The grid leaves out a rail that comes within spacing of a routing
# obstruction on its layer, so a row whose edge lies on the ring's edge would
# keep its cells but lose one supply. Rows within 0.05 um of an obstruction on
# the rail layers are cut as well.
set rail_clearance [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ni {M1 M2}} {
    continue
  }
  cut_rows_under [$box xMin] [expr {[$box yMin] - $rail_clearance}] \
    [$box xMax] [expr {[$box yMax] + $rail_clearance}]
}

# taps and end caps
# Row pieces narrower than 14 um beside a macro would get no tap, so they are
# dropped and stay free of cells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
