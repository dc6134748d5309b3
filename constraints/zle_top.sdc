set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "SIGNOFF_MODE is $mode, not func, shift or capture"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# pll and bypass mux
# Both are found by query, so that the flat layout's instance names serve as
# well as the hierarchy's. The PLL output drives the bypass mux alone.
set pll [get_cells -hierarchical -filter "ref_name == clk_pll" *]
set pll_clock [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"]
set pll_lock [get_pins -of_objects $pll -filter "lib_pin_name == lock"]
set bypass_mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pll_clock] -filter "direction == input"]]

# clocks
if {$mode eq "func"} {
  set core_clock core_clk
  set core_period 714
  set fabric_period 1250

  # The reference is timed at 14 x 714 ps, so that the generated core clock is
  # exactly the 714 ps target rather than 714.29 ps.
  create_clock -name ref_clk -period [expr {14 * $core_period}] [get_ports ref_clk]
  create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 14 $pll_clock
  create_clock -name hclk -period $fabric_period [get_ports hclk]
  set core_source $pll_clock
} else {
  # Shift and capture run both domains on 10 ns test clocks. They stay two
  # clocks, so that the AHB ports and the fabric chain count from the fabric
  # registers' own arrival.
  set core_clock scan_clk
  set core_period 10000
  set fabric_period 10000
  create_clock -name scan_clk -period $core_period [get_ports ref_clk]
  create_clock -name hclk -period $fabric_period [get_ports hclk]
  set core_source [get_ports ref_clk]
}

# forwarded core clock
create_generated_clock -name core_clk_out -source $core_source -master_clock $core_clock \
  -divide_by 1 [get_ports core_clk_out]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Function holds scan_mode and scan_en low, shift holds both high, and capture
# holds scan_mode high and scan_en low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The scan inputs are held low in function.
  set_case_analysis 0 [get_ports {scan_in[*]}]

  # In function the bypass mux's reference input (B1) is deselected. Case
  # analysis already blocks it, but the timer's multiple-clock check does not
  # see that, so the arc is cut to keep ref_clk off the core registers.
  set_disable_timing -from B1 -to Y $bypass_mux
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set fabric_outside [at_mean_arrival hclk]

# host interface
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -min 0 $host_inputs
set_input_delay {*}$core_outside -max [expr {$core_period * 65 / 100.0}] $host_inputs
set_output_delay {*}$core_outside -min 0 $host_outputs
set_output_delay {*}$core_outside -max [expr {$core_period * 65 / 100.0}] $host_outputs

# media interfaces
set media_inputs [get_ports -filter "direction == input" media*]
set media_outputs [get_ports -filter "direction == output" media*]
set_input_delay {*}$core_outside -min 0 $media_inputs
set_input_delay {*}$core_outside -max [expr {$core_period * 40 / 100.0}] $media_inputs
set_output_delay {*}$core_outside -min 0 $media_outputs
set_output_delay {*}$core_outside -max [expr {$core_period * 40 / 100.0}] $media_outputs

# core clock to the partners
# The forwarded clock is the partners' reference for the host and media
# budgets, which count from the same mean arrival. Its output delay only names
# that reference, since a clock is not timed as data.
set_output_delay {*}$core_outside 0 [get_ports core_clk_out]

# core reset to the partners
# It goes to both partners, so it is held to the tighter host budget.
set_output_delay {*}$core_outside -min 0 [get_ports core_rst_n_out]
set_output_delay {*}$core_outside -max [expr {$core_period * 65 / 100.0}] [get_ports core_rst_n_out]

# register interface
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_input_delay {*}$fabric_outside -max [expr {$fabric_period * 50 / 100.0}] $ahb_inputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs
set_output_delay {*}$fabric_outside -max [expr {$fabric_period * 50 / 100.0}] $ahb_outputs

# scan chains
# Chain 35 is the fabric domain's, the others shift on the core clock.
set core_scan_outputs [get_ports {scan_out[0:34]}]
set fabric_scan_output [get_ports {scan_out[35]}]
if {$mode eq "func"} {
  # Nothing reads the scan outputs in function, so they only settle within
  # the cycle.
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_output_delay {*}$core_outside -max [expr {$core_period * 10 / 100.0}] $core_scan_outputs
  set_output_delay {*}$fabric_outside -min 0 $fabric_scan_output
  set_output_delay {*}$fabric_outside -max [expr {$fabric_period * 10 / 100.0}] $fabric_scan_output
} else {
  set core_scan_inputs [get_ports {scan_in[0:34]}]
  set fabric_scan_input [get_ports {scan_in[35]}]
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_input_delay {*}$core_outside -max [expr {$core_period * 40 / 100.0}] $core_scan_inputs
  set_input_delay {*}$fabric_outside -min 0 $fabric_scan_input
  set_input_delay {*}$fabric_outside -max [expr {$fabric_period * 40 / 100.0}] $fabric_scan_input
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_output_delay {*}$core_outside -max [expr {$core_period * 40 / 100.0}] $core_scan_outputs
  set_output_delay {*}$fabric_outside -min 0 $fabric_scan_output
  set_output_delay {*}$fabric_outside -max [expr {$fabric_period * 40 / 100.0}] $fabric_scan_output
}

# resets
# Each reset pin reaches the asynchronous clears of its synchronizers (core,
# configuration and fabric), whose last stage releases the reset on its own
# clock. hresetn also clears the lock status synchronizer, and holds
# ahb_hreadyout high while it is low. An assertion takes effect whenever it
# arrives and a release is seen only through the two stages, so each pin is
# bounded by its domain's period and has no hold check. The zero input delay
# only gives the bound its start. The release is timed from the last stage,
# as an ordinary path on its clock to the core reset's root stage and to the
# fabric registers. In shift and capture the pins drive the resets through
# the bypass and are held steady while the clocks run.
set_input_delay 0 -clock $core_clock [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# pll lock
# Lock comes from the PLL's own detector and has no timing arc. It is
# asynchronous to every register that samples it (the lock counter's reset
# synchronizer and the status synchronizer), so it is bounded and has no hold
# check.
set_max_delay -ignore_clock_latency $core_period -from $pll_lock
set_false_path -hold -from $pll_lock

# core and fabric crossings
# The register crossing is a toggle handshake through two-stage synchronizers,
# with its data held until the far side has taken it. Each path is bounded to
# one core period so that the data settles before the toggle is seen.
# Capture keeps the same bound and no hold check, because the capture
# procedure pulses one domain at a time, a tester period apart, so no path
# between the domains launches and captures on one pulse. The two trees are
# not balanced to each other, so a pulse on both at once is not allowed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clock]

# The lock qualifier on ref_clk clears the lock and core reset synchronizers
# at the clock gate, which release on the core clock. While lock is being
# qualified or is lost the PLL output keeps no phase to the reference, so the
# release is taken as asynchronous and bounded like the crossings above. One
# core period keeps the gate's enable and the core reset's first stage within
# one cycle of each other. The bound also covers scan_out[34], which the lock
# counter drives through its lockup latch on ref_clk in function, where
# nothing reads it.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks $core_clock]
}

# The lock counter's flops close the last core scan chain, so in function
# the core clock reaches their scan inputs, which is its only path to
# ref_clk. scan_en holds those flops on their data inputs in function, so the
# path is not timed.
if {$mode eq "func"} {
  set_false_path -from [get_clocks $core_clock] -to [get_clocks ref_clk]
}

# on-chip variation
# Every macro at this level (PLL and slices) has slow, typical and fast views.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
