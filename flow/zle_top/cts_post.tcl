# pll reference
foreach pair $::detached_reference {
  [lindex $pair 0] connect [lindex $pair 1]
}

# synchronizers on the gate's input
set gate_input_net [[[[ord::get_db_block] findInst $::clock_root_name] findITerm CLK] getNet]
foreach iterm $::detached_syncs {
  $iterm connect $gate_input_net
}
puts "clock tree: [llength $::detached_syncs] synchronizer pins on [$gate_input_net getName] with the gate"

# trunk end
# The tree builder ends the trunk at the hub's corner, where the channels
# meet, and leaves the last 150 um or so to the gate and its synchronizers
# as one wire, whose slew at the gate cost about 100 ps (run top-24). One
# buffer halfway along that wire drives the gate and the synchronizers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst $::clock_root_name]
foreach iterm [$gate_input_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_driver [$iterm getInst]
  }
}
lassign [$trunk_driver getLocation] driver_x driver_y
lassign [$gate getLocation] gate_x gate_y
set trunk_gap [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
if {$trunk_gap > 60} {
  set trunk_x [expr {($driver_x + $gate_x) / 2.0 / $dbu}]
  set trunk_y [expr {($driver_y + $gate_y) / 2.0 / $dbu}]
  set trunk_end [insert_buffer -buffer_cell $::env(TRUNK_END_CELL) -net [get_nets [string map {\\ {}} [$gate_input_net getName]]] \
    -location [list $trunk_x $trunk_y] -buffer_name trunk_end -net_name trunk_end]
  puts [format "clock tree: trunk end buffer %s at (%.1f, %.1f), %.1f um from %s to the gate" \
    [get_full_name $trunk_end] $trunk_x $trunk_y $trunk_gap [$trunk_driver getName]]
} else {
  puts [format "clock tree: trunk ends %.1f um from the gate, no buffer" $trunk_gap]
}

# repair against the built tree
# Port budgets count from the clock's mean arrival at the registers, which the
# constraints read only once the tree is built and its wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Follows a clock net up through buffers and pairs of inverters to the first
# other cell, and returns its output, or nothing where the inverters are odd.
proc clock_gate_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [expr {$inverted ? {} : $driver}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# forwarded clock
# core_clk_out must leave its pin close to the port registers' mean clock
# arrival, the partners' reference, and the tree builder does not balance a
# port. The port's buffer is moved beside the port and taken from the net of
# the core tree, within 150 um of it, that brings the pin nearest 8 ps before
# the mean, the middle of its window less the uncertainties, or else from the
# nearest such net. Leaf nets near the port came 95 ps after the mean (run
# top-12), so every net of the ungated tree is a candidate. Arrivals are the slow
# corner's: with both corners loaded, the port's slacks set a slow arrival
# against a fast reference.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_driver [driver_of [[$block findBTerm core_clk_out] getNet]]
set port_buffer [$port_driver getInst]
set slice [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zle_slice"} continue
  set inst
}] 0]
set lock_gate [[clock_gate_of [[$slice findITerm clk] getNet]] getInst]
set mean [mean_clock_arrival core_clk slow]
set aim [expr {$mean - 8.0}]
puts [format "forwarded clock: lock gate %s, mean arrival at the port registers %.1f ps at the slow corner" \
  [$lock_gate getName] $mean]

lassign [[$block findBTerm core_clk_out] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set buffer_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
set buffer_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
$port_buffer setLocation $buffer_x $buffer_y
set candidates {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [clock_gate_of $net]
  if {$gate eq "" || [$gate getInst] ne $lock_gate || $net eq [[$port_buffer findITerm Y] getNet]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $net \
    [get_property [sta_pin $driver] arrival_max_rise]]
}
if {$candidates eq ""} {
  error "forwarded clock: the core tree has no ungated net"
}

proc pick_tap {candidates aim reach} {
  set near {}
  set closest {}
  foreach candidate $candidates {
    lassign $candidate distance net arrival
    if {$distance <= $reach && ($near eq "" || abs($arrival - $aim) < abs([lindex $near 2] - $aim))} {
      set near $candidate
    }
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest $candidate
    }
  }
  return [expr {$near ne "" ? $near : $closest}]
}

# The port's own delay is taken from a first connection.
set buffer_input [$port_buffer findITerm A]
set old_net [$buffer_input getNet]
set port_delay 40.0
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [pick_tap $candidates [expr {$aim - $port_delay}] [expr {150 * $dbu}]] distance tap tap_arrival
  $buffer_input disconnect
  $buffer_input connect $tap
  estimate_parasitics -placement
  set port_delay [expr {[get_property [get_ports core_clk_out] arrival_max_rise] - $tap_arrival}]
}
puts [format "forwarded clock: %s now taken from %s (%.1f ps, %.1f um away), %.1f ps to the pin" \
  [$port_buffer getName] [$tap getName] $tap_arrival [expr {$distance / double($dbu)}] $port_delay]

# The old feed of the port buffer is removed where it fed nothing else.
set old_driver [driver_of $old_net]
if {$old_driver ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0
    && [string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
  puts "forwarded clock: [[$old_driver getInst] getName] removed"
  odb::dbInst_destroy [$old_driver getInst]
  odb::dbNet_destroy $old_net
}

# Delay buffers go in front of the port's buffer while the pin is more than
# 10 ps before the aim.
estimate_parasitics -placement
set delay_cell BUFx2_ASAP7_75t_R
for {set added 0} {$added < 8} {incr added} {
  if {[get_property [get_ports core_clk_out] arrival_max_rise] >= $aim - 10.0} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $buffer_input]] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name forwarded_clock_delay -net_name forwarded_clock_delay
  estimate_parasitics -placement
}
puts [format "forwarded clock: %d delay buffers, arrival %.1f ps at core_clk_out against a mean of %.1f ps" \
  $added [get_property [get_ports core_clk_out] arrival_max_rise] $mean]

repair_timing_helper

# port buffers
# Setup repair takes out a port's buffer where that gains time, which left
# host_wr_valid on an AND gate (run top-15). Every data port that meets
# logic gets a buffer at its pin again, held with dont_touch. Clock ports
# and the scan ports, which the stitch buffered, are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$port getName] in $clock_ports || [string match scan_* [$port getName]]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$port getIoType] eq "INPUT"
        || [$iterm isOutputSignal] && [$port getIoType] eq "OUTPUT"} {
      set bare [expr {$bare || ![string match BUF* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set inserted [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [string map {\\ {}} [$net getName]]] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer_out]
  set_dont_touch $inserted
  puts "port buffers: [$port getName] buffered again"
  incr port_buffers
}
puts "port buffers: $port_buffers ports buffered again"

detailed_placement
check_placement -verbose
