# setup repair on the placement
# The stock flow leaves setup to the clock tree stage, and the placement kept
# the slew buffers of repair_design, which are sized for load alone. One
# repair here sizes and buffers the late paths once the cells have their
# places.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
