lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# slow corner libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
if {[info exists env(SYNTH_LIBS)]} {
  foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
  }
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

# cells left to layout
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap needs one for every
# flop. A level without synchronizers also bars the asynchronous flop, which
# has no twin either.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {[info exists env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# threshold mix
# All three flavors are offered and nothing caps SLVT, so its use is made dearer
# and the share is checked after synthesis.
set slvt_limit 0.25
set_layout_estimate -figures {leak_price 0.2}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a hardened level below stays an instance
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# unit paths
# A level whose floorplan fences units keeps its modules for their names only,
# still optimized across their borders, and is written flat with the module
# path on every cell.
set unit_paths [expr {[info exists env(SYNTH_UNIT_PATHS)] && $env(SYNTH_UNIT_PATHS) ne ""}]
if {$unit_paths} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# clock gates stay, also those that are always enabled
set clock_gates [get_cells -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# High effort: at the default the slice's estimate missed the clock by over
# 300 ps, and a clock missed that far is relaxed for every path.
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt

if {$unit_paths} {
  write_netlist -flat -paths $out_dir/$top.v
} else {
  write_netlist $out_dir/$top.v
}
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt

# counts
set cells [get_cells * -filter {is_macro == false}]
set flops [get_cells * -filter {ref_name =~ DFF* || ref_name =~ SDF*}]
set slvt [get_cells * -filter {ref_name =~ *_SL && is_macro == false}]
set lvt [get_cells * -filter {ref_name =~ *_L && is_macro == false}]
set macros [get_cells * -filter {is_macro == true}]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set share [expr {double([llength $slvt]) / max(1, [llength $cells])}]
set counts [open $out_dir/counts.txt w]
puts $counts "cells [llength $cells]"
puts $counts "flops [llength $flops]"
puts $counts "macros [llength $macros]"
puts $counts "lvt [llength $lvt]"
puts $counts "slvt [llength $slvt]"
puts $counts [format "slvt_share %.4f" $share]
puts $counts [format "cell_area_um2 %.1f" $area]
close $counts

if {$share > $slvt_limit} {
  puts stderr [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
