read_db $::env(DATABASE)

# port names
# A net that keeps a port's name after the scan stitch moved the port to
# another net would be written as that port, with two drivers. It takes a
# name of its own in this session, as the clock tree step gives it in the
# flow.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$port getName]]inner"
  }
}

# physical cells stay out, since they have no function and no timing view
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
