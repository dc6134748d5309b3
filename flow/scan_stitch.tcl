set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops and their clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Every clock must reach all scan flops or none, so that one domain holds them.
foreach clock [all_clocks] {
  set reached [llength [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock $clock -cells]]]
  if {$reached != 0 && $reached != [llength $flops]} {
    error "scan stitch: [get_full_name $clock] reaches $reached of [llength $flops] scan flops, and chains may not cross clock domains"
  }
}

# serpentine order
# Taken over bands 10 um high, so that neighbours in the order are
# neighbours on the die.
proc place_order {block items} {
  set core_y0 [[$block getCoreArea] yMin]
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {($y - $core_y0) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc located {iterms} {
  return [lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }]
}

# chain order
# The scan outputs are timed in function, so every chain ends beside them.
# The flops are cut into equal sectors by their angle seen from the scan
# ports, and each sector is walked from its far end toward the ports in
# bands 10 um deep, back and forth across the sector.
set origin_x 0
set origin_y 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
  incr origin_x [expr {$x / $chains}]
  incr origin_y [expr {$y / $chains}]
}
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set by_angle {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
  set depth [expr {(abs($x - $origin_x) + abs($y - $origin_y)) / $band}]
  lappend by_angle [list $angle $depth $inst]
}
set by_angle [lsort -real -index 0 $by_angle]
set count [llength $by_angle]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set sector [lrange $by_angle [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set keyed [lmap item $sector {
    lassign $item angle depth inst
    list $depth [expr {$depth % 2 ? -$angle : $angle}] $inst
  }]
  foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# chains
# A scan output that the netlist ties low is taken off its tie cell and put
# on the last flop's QN net.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lrange $ordered $first $last] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report "chain $chain length [expr {$last - $first + 1}]"
  foreach inst [lrange $ordered $first $last] {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan stitch: $count flops in $chains chains"

# scan enable tree
# Repair may leave the net of a port under case analysis alone, and the
# constraints hold scan_en so in function. Where the port still drives more
# than 24 pins, its tree is built here: pins taken in the same serpentine
# order, 24 to a buffer placed at their centre, level by level until the
# port drives no more than 24.
set enable_net [[$block findBTerm scan_en] getNet]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sinks [located [lmap iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]]
set level 0
set buffers 0
while {[llength $sinks] > 24} {
  set drivers {}
  set ordered_sinks [place_order $block $sinks]
  for {set first 0} {$first < [llength $ordered_sinks]} {incr first 24} {
    set group [lrange $ordered_sinks $first [expr {$first + 23}]]
    set name "scan_en_tree_${level}_[expr {$first / 24}]"
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $enable_net
    lappend drivers {*}[located [$inst findITerm A]]
    incr buffers
  }
  set sinks $drivers
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"
