set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "SIGNOFF_MODE is $mode, not func, shift or capture"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
if {$mode eq "func"} {
  set clock_name core_clk
  set period 714
} else {
  set clock_name scan_clk
  set period 10000
}
create_clock -name $clock_name -period $period [get_ports clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Function and capture hold scan_en low, shift holds it high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]

  # The scan inputs are held low in function.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# hub ports
# The hub's registers launch at 40% of the period into the slice's input
# registers, and the slice's output registers must be valid at its pins by
# 40%, which leaves the hub the other 60%.
set hub_inputs [get_ports -filter "direction == input" {rst_n rd_* wr_* rsp_* mreq_* mrsp_*}]
set_input_delay {*}$outside -min 0 $hub_inputs
set_input_delay {*}$outside -max [expr {$period * 40 / 100.0}] $hub_inputs

set hub_outputs [get_ports -filter "direction == output" {rd_* wr_* rsp_* mreq_* mrsp_*}]
set_output_delay {*}$outside -min 0 $hub_outputs
set_output_delay {*}$outside -max [expr {$period * 60 / 100.0}] $hub_outputs

# scan chains
if {$mode ne "func"} {
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max [expr {$period * 40 / 100.0}] [get_ports {scan_in[*]}]
}
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {$period * 60 / 100.0}] [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
