# clock wires
# The tree is routed on M4 to M6, at about 19 ohm/um, where the platform's
# clock estimate takes 51.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the nine SRAMs a macro tree of their own,
# clocked well ahead of the flops, which costs hold buffers on every SRAM
# input. Their clock pins are taken off before the tree is built, and get
# buffers of their own at the leaves' depth afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock tree: [llength $::sram_clocks] SRAM clock pins held out"

# port names
# A net that keeps a port's name after the port has moved to another net is
# written to Verilog as that port, which then has two drivers and shorts its
# new net to the old one. The scan stitch leaves scan_out's tie net so. Such
# a net takes a name of its own.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] _} [$port getName]]inner"
    puts "port [$port getName]: its former net is now [$net getName]"
  }
}

# output port buffers
# The scan stitch puts each scan output on its chain's last QN net, which
# also feeds logic, so the port would meet logic with no buffer between.
# Every output port that shares its net with other pins, or that no buffer
# drives, gets a buffer of its own at the pin. The net from the buffer to the
# port is kept from repair, so hold buffers go ahead of the port buffer and
# the port stays on its output, the form by which the equivalence check of
# the stitched netlist takes the scan outputs off. The net that the buffer
# reads loses the port's name, which would short it to the port in Verilog.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set name "[string map {[ _ ] _} [$port getName]]buffer"
  set inst [odb::dbInst_create $block $port_buffer $name]
  set port_net [odb::dbNet_create $block "${name}_out"]
  $port disconnect
  if {[$net getName] eq [$port getName]} {
    $net rename "${name}_in"
  }
  $port connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  $port_net setDoNotTouch 1
  lassign [$port getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "port [$port getName]: buffer $name"
}
