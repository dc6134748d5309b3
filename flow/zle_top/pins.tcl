set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# slot rows and the pll ring, by query
set grid_y0 {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "zle_slice"} {
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$grid_y0 eq ""} {
      lassign [list $x0 $y0 $x1 $y1] grid_x0 grid_y0 grid_x1 grid_y1
    }
    set grid_x0 [expr {min($grid_x0, $x0)}]
    set grid_x1 [expr {max($grid_x1, $x1)}]
    set grid_y0 [expr {min($grid_y0, $y0)}]
    set grid_y1 [expr {max($grid_y1, $y1)}]
  } elseif {$master eq "clk_pll"} {
    set ring_x1 [expr {[$box xMax] / double($dbu) + $::env(PLL_RING)}]
    set ring_y1 [expr {[$box yMax] / double($dbu) + $::env(PLL_RING)}]
  }
}
set row_height [expr {($grid_y1 - $grid_y0 - 2 * $::env(CHANNEL)) / 3.0}]
set hub_y0 [expr {$grid_y0 + $row_height + $::env(CHANNEL)}]
set column_width [expr {($grid_x1 - $grid_x0 - 2 * $::env(CHANNEL)) / 3.0}]
set hub_x1 [expr {$grid_x0 + 2 * $column_width + $::env(CHANNEL)}]

# data bits
# The host and media data bits sit at the north end of the west and east
# edges, beside the corridor, from bit 511 down. The bits of one index stand
# together, so that the write buffer and the port registers can be cut into
# bit slices along the edge. The host bits take M4 on every third track. The
# media bits take one in MEDIA_PIN_TRACKS (four, 393 um of edge), so that
# each bit slice of the write buffer, issue registers, response buffers and
# read stages fits beside its own pins in under half the row (run top-12).
# The host response's valid, ready and tag stand between bits 256 and 255,
# since host_rsp_ready enables the clock gates of the output register along
# the whole response data column within the third of a cycle left by the
# port budget.
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set data_pitch [expr {3 * $m4_pitch}]
set media_pitch [expr {$::env(MEDIA_PIN_TRACKS) * $m4_pitch}]
set north_end [expr {$core_y1 - 1.0}]

proc place_data_bits {edge_x top pitch buses {middle {}}} {
  set y $top
  for {set bit 511} {$bit >= 0} {incr bit -1} {
    set pins [lmap bus $buses {string cat $bus "\[$bit\]"}]
    if {$bit == 256} {
      lappend pins {*}$middle
    }
    foreach pin $pins {
      place_pin -pin_name $pin -layer M4 -location [list $edge_x $y] -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
  }
  return $y
}

set host_response [port_names {host_rsp_valid host_rsp_ready host_rsp_tag*}]
set west_data_end [place_data_bits 0 $north_end $data_pitch {host_wr_data host_rsp_data} $host_response]
set east_data_end [place_data_bits $die_x1 $north_end $media_pitch \
  {media0_req_data media1_req_data media0_rsp_data media1_rsp_data}]
puts [format "pins: host data from %.2f to %.2f um, media data from %.2f to %.2f um" \
  $north_end $west_data_end $north_end $east_data_end]

# host control, west edge
# Requests and completions sit beside the channel between the south-west and
# west slots, which the host lanes take to the hub.
set host_control [port_names {host_rd_* host_wr_valid host_wr_ready host_wr_addr* host_wr_tag* host_cmp_*}]
set_io_pin_constraint -pin_names $host_control \
  -region left:[expr {$hub_y0 - $::env(CHANNEL) - 30.0}]-[expr {$hub_y0 + 30.0}]

# reference clock, just north of the pll ring
set_io_pin_constraint -pin_names [port_names ref_clk] -region left:[expr {$ring_y1 + 0.5}]-[expr {$ring_y1 + 2.0}]

# media control, east edge, below the data bits
set media_control [port_names {media*_req_valid media*_req_write media*_req_addr* media*_req_tag* media*_req_credit media*_rsp_valid media*_rsp_ready media*_rsp_tag*}]
set_io_pin_constraint -pin_names $media_control \
  -region right:[expr {$east_data_end - 40.0}]-[expr {$east_data_end - 1.0}]

# register bus, test and partner clock and reset, south edge
# They stay under the register block and the clock generation, which fill the
# south strip from the ring to the east side of the hub.
set south [port_names {ahb_* hclk hresetn rst_n scan_* core_clk_out core_rst_n_out}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$ring_x1 + 2.0}]-[expr {$hub_x1 - 2.0}]
