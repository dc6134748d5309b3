# pll reference
foreach pair $::detached_reference {
  [lindex $pair 0] connect [lindex $pair 1]
}

# repair against the built tree
# Port budgets count from the clock's mean arrival at the registers, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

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
# core_clk_out must leave its pin a little after the port registers' mean
# clock arrival, which is the partners' reference, and the tree builder does
# not balance a port. The port's buffer is moved beside the port, and onto
# the ungated leaf net of the core tree, within 100 um of it, whose arrival
# is nearest the mean, or else onto the nearest such net. Delay buffers then
# go in front of it until its hold slack is 10 ps or more.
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
puts [format "forwarded clock: lock gate %s, mean arrival at the port registers %.1f ps at the slow corner" \
  [$lock_gate getName] $mean]

lassign [[$block findBTerm core_clk_out] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set buffer_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
set buffer_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
$port_buffer setLocation $buffer_x $buffer_y
set near {}
set closest {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  set gate [clock_gate_of $net]
  if {$driver eq "" || $gate eq "" || [$gate getInst] ne $lock_gate} {
    continue
  }
  set arrival [get_property [sta_pin $driver] arrival_max_rise]
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$distance <= 100 * $dbu && ($near eq "" || abs($arrival - $mean) < abs([lindex $near 2] - $mean))} {
    set near [list $distance $net $arrival]
  }
  if {$closest eq "" || $distance < [lindex $closest 0]} {
    set closest [list $distance $net $arrival]
  }
}
set best [expr {$near ne "" ? $near : $closest}]
if {$best eq ""} {
  error "forwarded clock: the core tree has no ungated leaf net"
}
lassign $best distance tap tap_arrival
set buffer_input [$port_buffer findITerm A]
set old_net [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect $tap
puts [format "forwarded clock: %s now taken from %s (%.1f ps, %.1f um away)" \
  [$port_buffer getName] [$tap getName] $tap_arrival [expr {$distance / double($dbu)}]]

# The old feed of the port buffer is removed where it fed nothing else.
set old_driver [driver_of $old_net]
if {$old_driver ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0
    && [string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
  puts "forwarded clock: [[$old_driver getInst] getName] removed"
  odb::dbInst_destroy [$old_driver getInst]
  odb::dbNet_destroy $old_net
}

estimate_parasitics -placement
set delay_cell BUFx2_ASAP7_75t_R
for {set added 0} {$added < 8} {incr added} {
  set hold [get_property [get_ports core_clk_out] slack_min]
  if {$hold >= 10.0} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $buffer_input]] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name forwarded_clock_delay -net_name forwarded_clock_delay
  estimate_parasitics -placement
}
puts [format "forwarded clock: %d delay buffers, arrival %.1f ps at core_clk_out, hold slack %.1f ps, setup slack %.1f ps" \
  $added [get_property [get_ports core_clk_out] arrival_max_rise] \
  [get_property [get_ports core_clk_out] slack_min] [get_property [get_ports core_clk_out] slack_max]]

repair_timing_helper
detailed_placement
check_placement -verbose
