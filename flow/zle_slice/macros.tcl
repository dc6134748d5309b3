set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# memories by kind
proc cell_names {master} {
  return [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] {get_full_name $cell}]]
}
set planes [cell_names fakeram_256x128]
set metas {}
set dictionary {}
foreach name [cell_names fakeram_256x64] {
  if {[string match -nocase *dict* $name]} {
    lappend dictionary $name
  } else {
    lappend metas $name
  }
}
if {[llength $planes] != 4 || [llength $metas] != 4 || [llength $dictionary] != 1} {
  error "expected 4 plane, 4 meta and 1 dictionary SRAM, found [llength $planes], [llength $metas] and [llength $dictionary]"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [lindex $planes 0]] width plane_height
lassign [macro_size [lindex $metas 0]] width meta_height

# way columns
# Two mirrored pairs stand against the north and east core edges, and the
# two columns of a pair turn their pin edges to the logic channel between
# them. The west pair turns its back on the east pair, so the backs abut.
# MX and R180 bring the address and control pins to the south end of each
# SRAM, toward the port corner, and the meta SRAM stands below the plane SRAM
# because its tag decides the hit.
set channel 20.0
set column_x [list \
  [expr {$core_x1 - 4 * $width - 2 * $channel}] \
  [expr {$core_x1 - 3 * $width - $channel}] \
  [expr {$core_x1 - 2 * $width - $channel}] \
  [expr {$core_x1 - $width}]]
set column_orient {R180 MX R180 MX}
set plane_y [expr {$core_y1 - $plane_height}]

# The meta and plane SRAMs of a column stand two row halos apart, which
# leaves a strip free of rows between them. Over the SRAMs M6 is the only
# horizontal layer, and the strip lets M2 and M4 carry the read data and tag
# nets of the inner columns across the pair of backs. Abutted, the meta
# SRAM's first read data pin, 48 nm under its top edge, would also sit
# closer to the plane SRAM's obstruction than the 72 nm of wide M4.
set column_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set meta_y [expr {$plane_y - $column_gap - $meta_height}]
foreach plane $planes meta $metas x $column_x orient $column_orient {
  place_macro -macro_name $plane -location [list $x $plane_y] -orientation $orient
  place_macro -macro_name $meta -location [list $x $meta_y] -orientation $orient
}

# dictionary
# It sits by the west edge just north of the west pin span, its pins facing
# east, since it is the last read on the elided read path. The 0.54 um step
# off the edge keeps an M5 strap from ending half on its supply bars.
set pin_span 40.0
lassign [macro_size $dictionary] dictionary_width dictionary_height
place_macro -macro_name $dictionary -location [list [expr {$core_x0 + 0.54}] [expr {$core_y0 + $pin_span + 2.0}]] -orientation R180

# row widths beside the macros
set west_logic [expr {[lindex $column_x 0] - $core_x0 - 0.54 - $dictionary_width - 2 * $::env(MACRO_ROWS_HALO_X)}]
set channel_rows [expr {$channel - 2 * $::env(MACRO_ROWS_HALO_X)}]
set south_rows [expr {$meta_y - $core_y0 - $::env(MACRO_ROWS_HALO_Y)}]
puts [format "floorplan: core %.2f x %.2f um, west rows %.2f um, channel rows %.2f um, south rows %.2f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $west_logic $channel_rows $south_rows]
foreach span [list $west_logic $channel_rows $south_rows] {
  if {$span < 14.0} {
    error "a row beside the SRAMs is under 14 um and would get no tap"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
