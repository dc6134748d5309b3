set top $::env(TOP)
set partition $::env(PARTITION)
set corner $::env(CORNER)
set failures {}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)

# copies of the partition
link_design -hier $top
set copies {}
foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
  lappend copies [get_full_name $cell]
}
if {[llength $copies] != $::env(PARTITION_COPIES)} {
  puts "flat timing: $corner: found [llength $copies] copies of $partition, not $::env(PARTITION_COPIES)"
  exit 1
}

proc annotate {corner mode copies} {
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "flat timing: $corner $mode: the annotation report has no count"
    puts $annotation
    exit 1
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # A driver whose net reaches no input has no wire to extract, such as an
  # adder's unused carry, so only drivers with a load count. A listed name
  # that is not found counts as loaded.
  set loaded 0
  set listed 0
  set inside 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
      set inside 1
      continue
    }
    if {[string match Found* $name]} {
      set inside 0
    }
    if {!$inside || $name eq ""} {
      continue
    }
    incr listed
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
    if {$object eq "" || $net eq ""} {
      incr loaded
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      incr loaded
    }
  }
  if {$listed != $unannotated} {
    puts "flat timing: $corner $mode: the annotation report names $listed drivers, not $unannotated"
    exit 1
  }
  puts "flat timing: $corner $mode: $unannotated drivers without parasitics ($loaded with a load), $partial with them in part"
  return [list $loaded $partial $annotation]
}

foreach mode $::env(MODES) {
  # A new link drops the constraints of the mode before.
  link_design -hier $top
  lassign [annotate $corner $mode $copies] unannotated partial annotation
  if {$unannotated > 0 || $partial > 0} {
    puts $annotation
    lappend failures "$mode: $unannotated loaded drivers without parasitics and $partial with them in part"
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)

  # The SRAMs have a typical view only, so they carry twice the derate of the
  # constraints, as in the partition's own timing.
  set typical_only [get_lib_cells -quiet $::env(TYPICAL_ONLY_CELLS)]
  if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
  }

  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  report_clock_properties

  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  puts [format "flat timing: %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3

  # A design with no timed path reports an infinite slack, which is no pass.
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    lappend failures "$mode: no timed path"
  }
  if {$setup_wns < 0} {
    lappend failures [format "%s: setup WNS %.1f ps" $mode $setup_wns]
  }
  if {$hold_wns < 0} {
    lappend failures [format "%s: hold WNS %.1f ps" $mode $hold_wns]
  }
}

if {[llength $failures]} {
  puts "flat timing: $corner failed: [join $failures {; }]"
  exit 1
}
puts "flat timing: $corner passed in [join $::env(MODES) { and }]"
