set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# port corner
# The ports sit at the south-west corner, which faces the hub, on the two
# edges that meet there. The clock enters right at the corner.
set pin_span 40.0
set south_end [expr {$core_x0 + $pin_span}]
set west_end [expr {$core_y0 + $pin_span}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# request and response lanes, south edge
set_io_pin_constraint -pin_names [port_names {rd_* wr_* rsp_*}] -region bottom:$core_x0-$south_end

# media lanes, reset and scan, west edge
set_io_pin_constraint -pin_names [port_names {mreq_* mrsp_* rst_n scan_*}] -region left:[expr {$core_y0 + 2.0}]-$west_end

# clock
set_io_pin_constraint -pin_names [port_names clk] -region left:$core_y0-[expr {$core_y0 + 1.0}]
