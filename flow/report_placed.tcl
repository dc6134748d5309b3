foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing at the slow corner
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The DEF is written ahead of the drop analysis, which stops the session where
# a supply is cut off.
write_def $::env(DEF)

# supply drop
# Without the workload's activity this is an estimate: every input toggles
# in one cycle of five, and the rails take the platform's wire resistance.
set_power_activity -input -activity 0.2
report_power
# The platform gives M8 and M9 no resistance, which stops the analysis of
# the top's straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net
}

