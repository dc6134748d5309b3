set block [ord::get_db_block]

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# domains
# SCAN_CHAINS is either a number of chains on scan ports 0 and up, for a level
# whose scan flops all take one clock, or a list of domains, each
# CLOCK,...:FIRST-LAST with the scan ports of its chains. A flop belongs to
# the first clock named that reaches it. The flops of a domain's later clocks
# shift on the same port clock as the first one's, but nearer the port, so
# they close the domain's last chain. In shift they then take data only from
# flops clocked later than themselves, which holds.
set domains {}
if {[string is integer -strict $::env(SCAN_CHAINS)]} {
  lappend domains [list {} 0 [expr {$::env(SCAN_CHAINS) - 1}]]
  foreach clock [all_clocks] {
    set reached [llength [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock $clock -cells]]]
    if {$reached != 0 && $reached != [llength $flops]} {
      error "scan stitch: [get_full_name $clock] reaches $reached of [llength $flops] scan flops, and chains may not cross clock domains"
    }
  }
} else {
  foreach entry $::env(SCAN_CHAINS) {
    if {![regexp {^([^:]+):(\d+)(?:-(\d+))?$} $entry -> clocks first last]} {
      error "scan stitch: '$entry' is not CLOCK,...:FIRST-LAST"
    }
    if {$last eq ""} {
      set last $first
    }
    lappend domains [list [split $clocks ,] $first $last]
  }
}

set owner [dict create]
if {[llength [lindex $domains 0 0]] == 0} {
  foreach inst $flops {
    dict set owner [$inst getName] [list 0 0]
  }
} else {
  set index 0
  foreach domain $domains {
    set rank 0
    foreach clock_name [lindex $domain 0] {
      set clock [get_clocks -quiet $clock_name]
      if {[llength $clock] == 0} {
        error "scan stitch: no clock $clock_name"
      }
      foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock $clock -cells]] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $owner $name]} {
          dict set owner $name [list $index $rank]
        } elseif {[lindex [dict get $owner $name] 0] != $index} {
          error "scan stitch: $name is reached by [get_full_name $clock] and by a clock of another domain"
        }
      }
      incr rank
    }
    incr index
  }
}
set unowned [lmap inst $flops {
  if {[dict exists $owner [$inst getName]]} continue
  $inst getName
}]
if {[llength $unowned]} {
  error "scan stitch: [llength $unowned] scan flops take no clock of a domain, such as [lindex $unowned 0]"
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

# Orders flops for the chains on the given ports. The scan outputs are timed
# in function, so every chain ends beside them. The flops are cut into equal
# sectors by their angle seen from the ports, and each sector is walked from
# its far end toward the ports in bands 10 um deep, back and forth across
# the sector. Returns one list of flops a chain.
proc sector_order {block flops ports} {
  set origin_x 0
  set origin_y 0
  foreach port $ports {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    incr origin_x [expr {$x / [llength $ports]}]
    incr origin_y [expr {$y / [llength $ports]}]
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
  set chains [llength $ports]
  set sectors {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set sector [lrange $by_angle [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set keyed [lmap item $sector {
      lassign $item angle depth inst
      list $depth [expr {$depth % 2 ? -$angle : $angle}] $inst
    }]
    lappend sectors [lmap item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  }
  return $sectors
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

# chain order by domain
set chain_flops [dict create]
set index -1
foreach domain $domains {
  incr index
  lassign $domain clocks first last
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "scan stitch: no port scan_out\[$chain\]"
    }
    lappend ports "scan_out\[$chain\]"
  }
  set leading {}
  set closing {}
  foreach inst $flops {
    lassign [dict get $owner [$inst getName]] flop_domain rank
    if {$flop_domain != $index} {
      continue
    }
    if {$rank == 0} {
      lappend leading $inst
    } else {
      lappend closing $inst
    }
  }
  if {[llength $leading] < $last - $first + 1} {
    error "scan stitch: [llength $leading] flops of [lindex $clocks 0] for [expr {$last - $first + 1}] chains"
  }
  set sectors [sector_order $block $leading $ports]
  lset sectors end [concat [lindex $sectors end] $closing]
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict set chain_flops $chain [lindex $sectors [expr {$chain - $first}]]
  }
  set clock_name [expr {[llength $clocks] ? [lindex $clocks 0] : "its clock"}]
  set closing_note [expr {[llength $closing] ? " and [llength $closing] of [join [lrange $clocks 1 end] ,]" : ""}]
  puts "scan stitch: [llength $leading] flops of $clock_name$closing_note on scan ports $first to $last"
}

# chains
# A scan output that the netlist ties low is taken off its tie cell and put
# on the last flop's QN net.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set count 0
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set members [dict get $chain_flops $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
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
  puts $report "chain $chain length [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  incr count [llength $members]
}
close $report
puts "scan stitch: $count flops in [dict size $chain_flops] chains"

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
