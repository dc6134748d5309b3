foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# After the clock tree the constraints propagate the clocks, and the port
# budgets count from the tree's mean arrival.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# timing view of one corner
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(CELL_NAME) $::env(LIBERTY)

# abstract
# Every layer that the block uses is blocked over its whole area, pins aside.
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
