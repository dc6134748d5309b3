# scan ports in repair
# The constraints hold scan_en and the scan inputs constant in function, so
# the timer gives the scan enable tree no slew and the scan inputs no hold
# check. Sign-off holds every pin to the slew limit in both modes and times
# the scan inputs in shift, so repair sees both cases taken off, and the
# scan inputs get the least input delay of shift, whose clock is the same
# port and tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
