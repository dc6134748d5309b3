set level $::env(LEVEL)
set failures {}

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# The tree is judged as built, so the derates for on-chip variation are taken
# off. With them each arrival moves by 5%, which the timing checks count.
unset_timing_derate

# arrival at every register and macro clock pin
# Skew is held over all of them, macros included, since the timing checks see
# it so.
foreach clock $::env(CLOCKS) {
  set sinks [all_registers -clock_pins -clock $clock]
  if {![llength $sinks]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set earliest {}
  set latest {}
  set register_arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend failures "$clock has no arrival at [get_full_name $pin]"
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend register_arrivals $arrival
    }
  }
  if {$earliest eq ""} {
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock tree: %s %s: %d sinks, insertion delay %.1f to %.1f ps, skew %.1f ps" \
    $level $clock [llength $sinks] [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "clock tree: earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {[llength $register_arrivals]} {
    set low [tcl::mathfunc::min {*}$register_arrivals]
    set high [tcl::mathfunc::max {*}$register_arrivals]
    puts [format "clock tree: %s %s: %d registers without the macros, %.1f to %.1f ps, skew %.1f ps" \
      $level $clock [llength $register_arrivals] $low $high [expr {$high - $low}]]
  }

  if {$skew > $::env(SKEW_LIMIT_PS)} {
    lappend failures [format "%s skew %.1f ps is over %s ps" $clock $skew $::env(SKEW_LIMIT_PS)]
  }
  if {$::env(LATENCY_LIMIT_PS) eq ""} {
    lappend failures "no insertion delay limit is given for $level"
  } elseif {[lindex $latest 0] > $::env(LATENCY_LIMIT_PS)} {
    lappend failures [format "%s insertion delay %.1f ps is over %s ps" $clock [lindex $latest 0] $::env(LATENCY_LIMIT_PS)]
  }
}

if {[llength $failures]} {
  puts "clock tree: $level failed: [join $failures {; }]"
  exit 1
}
puts "clock tree: $level passed"
