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
set root_net [[$inst findITerm clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
if {![$root isFixed]} {
  error "clock tree: the root [$root getName] is not fixed at the hub's centre"
}
puts "clock tree: root [$root getName] at [$root getLocation]"

# fences
# Clock buffers join no fence's group, and the placer keeps every other cell
# out of a fence, so the leaves of the east strip's registers were driven
# from the hub, over a slice. The fences have placed their cells by now, and
# are removed before the tree, so that its buffers and later repair buffers
# go beside their loads.
set fences [llength [$block getRegions]]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "clock tree: $fences fences removed"

# pll reference
# The PLL's model passes ref_clk to its output, so the tree builder would
# grow the core tree from the ref_clk pin, through the PLL and the bypass
# mux. The PLL's reference pin and the mux's reference input are taken off
# ref_clk while the trees are built, so that the core tree grows from the
# PLL's output through the mux and the lock gate. They go back on the
# ref_clk pin's net after the tree. The PLL's output keeps its one mux input
# and no buffer, which holds it under 10 fF.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clk_pll"} {
    set pll $inst
  }
}
set reference [$pll findITerm ref_clk]
set reference_net [$reference getNet]
foreach iterm [[[$pll findITerm clk_out] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set bypass_mux [$iterm getInst]
  }
}
set ::detached_reference {}
foreach iterm [$reference_net getITerms] {
  if {[$iterm getInst] eq $pll || [$iterm getInst] eq $bypass_mux} {
    lappend ::detached_reference [list $iterm $reference_net]
  }
}
foreach pair $::detached_reference {
  [lindex $pair 0] disconnect
}
puts "clock tree: [llength $::detached_reference] reference pins taken off [$reference_net getName] for the tree"

# synchronizers on the gate's input
# The lock synchronizer and the core reset's stages share the gate's input
# net, beside the gate. The tree builder balances them against the whole
# tree behind the gate, which clocked them 2.2 ns late (run top-08), so they
# are taken off the net while the tree is built and go back after it onto
# the gate's input, a short branch of their own.
set ::clock_root_name [$root getName]
set gate_input_net [[$root findITerm CLK] getNet]
set ::detached_syncs {}
foreach iterm [$gate_input_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend ::detached_syncs $iterm
  }
}
foreach iterm $::detached_syncs {
  $iterm disconnect
}
puts "clock tree: [llength $::detached_syncs] synchronizer pins taken off [$gate_input_net getName] for the tree"
