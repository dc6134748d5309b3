source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco_routed.spef

# extracted wires at both corners
# Each corner reads the extracted file on its own, as in the slice. The
# constraints are read once the wires are, as the sign-off reads them, since
# the input and output delays take their reference register from the clock
# arrivals at that moment. Read before the wires, they took one 15 ps later
# at the fast corner than the sign-off's, and the hold misses of
# host_rsp_ready went unseen (run top-26).
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(LEVEL_SDC)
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

remove_fillers

# one round of repair and routing
# The top misses setup by far more than an ECO can mend, and every cell
# that a repair resizes has its nets routed again, so the round is bounded:
# one pass of setup repair that changes a few cells at a time, and hold
# padded where it is under 5 ps. The changed nets are then routed again
# with the flow's bounded iteration count.
set hold_margin 5
read_extracted $spef
report_worst_slack -max
report_tns
report_worst_slack -min

set before [net_pins $block]
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 1 -few_cells -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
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
puts "eco: [llength $changed] nets changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route of the changed nets
# A pin without an access point (DRT-1231) on a net beside a changed one
# stops the router, as in the slice. The named nets lose their wires and
# the route runs again, and if no net is named, every signal wire goes.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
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
    puts "eco: DRT-1231 named no net, every signal wire is routed again"
  } else {
    foreach item $names {
      set net [$block findNet [lindex $item 1]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: DRT-1231 on [llength $names] nets, routed again"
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
