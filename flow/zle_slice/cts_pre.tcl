# clock wires
# The tree is routed on M4 to M6, at about 19 ohm/um, where the platform's
# clock estimate takes 51.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the nine SRAMs a macro tree of their own,
# clocked well ahead of the flops, which costs hold buffers on every SRAM
# input. Their clock pins are taken off before the tree is built and hung on
# its leaves afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock tree: [llength $::sram_clocks] SRAM clock pins held out"
