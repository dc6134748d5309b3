read_db $::env(DATABASE)

# routed wires only
# A net without wires would leave the timer to guess, so the level must be
# routed in full before it is extracted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  puts "parasitics: [llength $unrouted] nets have no routed wire, such as [lrange $unrouted 0 4]"
  exit 1
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
