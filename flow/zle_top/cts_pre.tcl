# clock wires
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5
# and above at about 19.
set_wire_rc -clock -layer M5

# clock root
# The core clock gate was fixed at the centre of the hub with the floorplan,
# so the tree grows from there to the eight slices' clock pins, which sit in
# the port corners around the hub, and to the top's registers. Its input
# comes from the bypass mux beside the PLL, and that one net is buffered
# across the die as a trunk.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "zle_slice"} {
    break
  }
}
foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
if {![$root isFixed]} {
  error "clock tree: the root [$root getName] is not fixed at the hub's centre"
}
puts "clock tree: root [$root getName] at [$root getLocation]"
