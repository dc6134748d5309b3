source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] scan_timing.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco_routed.spef

# extracted wires at both corners
# The routed wires are extracted once and the file is read for each corner
# on its own, since one read for all corners left the fast corner's hold
# several ps away from the sign-off figure.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# pins of every net, to find the nets that a repair touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] $terms
  }
  return $pins
}

# register clock pins with slow edges
# The sign-off limits the clock slew at register pins to 60 ps at the typical
# corner, which the flow does not time. On these wires that corner gives
# nearly the slow corner's slew, so a register whose clock pin is over 55 ps
# at the slow corner gets a buffer of its own beside it, driven from its leaf.
# It is a register that placement left far from the rest of its leaf.
proc slow_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    if {[get_property $pin slew_max] > 55} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc buffer_clock_pins {block pins} {
  foreach iterm $pins {
    set index $::clock_pin_buffers
    set inst [$iterm getInst]
    set leaf [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_pin_buffer_$index]
    set net [odb::dbNet_create $block clock_pin_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$inst getName]/CLK on [$buffer getName] from [$leaf getName]"
    incr ::clock_pin_buffers
  }
}

set ::clock_pin_buffers 0
remove_fillers

# rounds of repair and routing
# Each round times the routed wires, repairs what misses, and routes the
# nets that the repair changed. Hold is padded only where it is under 5 ps
# on the extracted wires, the loss that flat timing at the top showed
# against the slice alone. The flow's 10 ps margin on estimated wires put
# in over a thousand buffers here for ends that already held 8 ps.
set hold_margin 5
for {set round 1} {$round <= 2} {incr round} {
  read_extracted $spef
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  set clock_pins [slow_clock_pins $block]
  if {$setup_slack >= $::env(SETUP_SLACK_MARGIN) && $hold_slack >= $hold_margin && $clock_pins eq ""} {
    puts "eco round $round: nothing misses"
    break
  }

  # Changed nets take global routes from the start of the incremental
  # route, and their parasitics are estimated from those.
  set before [net_pins $block]
  global_route -start_incremental
  buffer_clock_pins $block $clock_pins
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # The hold repair pads ends that meet hold narrowly even where none misses,
  # so it runs only when one does.
  if {$setup_slack < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  }
  if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  detailed_placement
  check_placement -verbose

  # wires of the changed nets
  set after [net_pins $block]
  set changed {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend changed $name
    }
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $changed] nets changed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # detailed route of the changed nets
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that the repair left alone, next to one that it changed. The named nets
  # lose their wires too and the route runs again. If no net is named, every
  # signal wire goes and the global routes are kept.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error $message
    }
    set names [regexp -all -inline {net [^ ,;]+} $message]
    if {$names eq ""} {
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco round $round: DRT-1231 named no net, every signal wire is routed again"
    } else {
      foreach item $names {
        set net [$block findNet [lindex $item 1]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco round $round: DRT-1231 on [llength $names] nets, routed again"
    }
  }
}

# fill and supply pins
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# timing after the ECO
read_extracted $spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
