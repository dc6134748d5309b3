foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# constraints of one mode after the tree, with every query and mean arrival
# resolved to ports, pins and numbers
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(RESOLVED_SDC)
