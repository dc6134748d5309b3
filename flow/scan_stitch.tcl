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
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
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

  # lockup latch
  # A chain that ends on a flop of a domain's later clock would change its
  # scan output on that clock's short branch, about a nanosecond ahead of the
  # first clock's mean arrival that the port budget counts from, and miss
  # hold there. The chain ends on a latch instead, on the flop's clock net and
  # open while that clock is low, so the output changes half a shift period
  # later.
  set last [lindex $members end]
  set lockup_note ""
  if {[lindex [dict get $owner [$last getName]] 1] > 0} {
    set lockup [odb::dbInst_create $block $lockup_master "scan_out_${chain}_lockup"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block "scan_out_${chain}_lockup_out"]
    [$lockup findITerm Q] connect $previous
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED
    set lockup_note " lockup [$lockup getName]"
    puts "scan stitch: chain $chain ends on [$last getName], closed by the lockup latch [$lockup getName] on [[[$last findITerm CLK] getNet] getName]"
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
  puts $report "chain $chain length [llength $members]$lockup_note"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  incr count [llength $members]
}
close $report
puts "scan stitch: $count flops in [dict size $chain_flops] chains"

# A level whose scan_en and scan inputs reach far across its die sets
# SCAN_ENABLE_FANOUT. Its scan ports get buffers and scan_en a tree here.
if {![info exists ::env(SCAN_ENABLE_FANOUT)]} {
  return
}

# scan port buffers
# Repair leaves alone the net of a port under case analysis, and the
# constraints hold scan_en and the scan inputs so in function. Each of these
# ports gets a buffer at its pin, held with dont_touch, so that repair treats
# the net behind it as any other.
proc buffer_port {block name master} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set base [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set inst [odb::dbInst_create $block $master ${base}_port_buffer]

  # the port keeps its net, whose name a netlist gives the port, and the
  # loads move to the buffer's output
  set buffered_net [odb::dbNet_create $block ${base}_buffered]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $buffered_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered_net
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# Puts repeaters, no more than 60 um apart, on the straight line from a
# buffer to the one load of its net. Placement legalizes them later.
proc repeat_to_load {block inst master} {
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return 0
  }
  lassign [$inst getLocation] x0 y0
  lassign [[lindex $loads 0] getAvgXY] found x1 y1
  set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / (60.0 * [$block getDbUnitsPerMicron])))}]
  set driver_net $net
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [odb::dbInst_create $block $master "[$inst getName]_repeater_$step"]
    set repeater_net [odb::dbNet_create $block "[$inst getName]_repeater_${step}_out"]
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    $repeater setPlacementStatus PLACED
    set driver_net $repeater_net
  }
  if {$steps > 1} {
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $driver_net
  }
  return [expr {max(0, $steps - 1)}]
}

set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_buffer [buffer_port $block scan_en $buffer]

# The scan inputs of the slices far from the south edge were over their
# slew limit (run top-15). A buffer at the pin alone left them over, since
# the routed wire came out slower than repair had estimated.
set repeaters 0
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]]} {
    incr repeaters [repeat_to_load $block [buffer_port $block [$port getName] $buffer] $buffer]
  }
}
puts "scan stitch: scan ports buffered, $repeaters repeaters on the scan inputs"

# Splits located items in two across the longer side of their box, in
# proportion to the groups that each half needs, until no group holds more
# than fanout. Returns the groups.
proc split_groups {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first_count [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $fanout] \
    [split_groups [lrange $sorted $first_count end] $fanout]]
}

# scan enable buffers removed
# Timed global placement buffers scan_en as it would a data net, into
# chains up to about 30 buffers deep in the top, and in the slice into pairs
# of inverters as well. Those buffers and inverters are taken out first, and
# the tree is built on the pins that they served. A pin behind an odd number
# of inverters would need the inverted enable, and stops the stitch.
proc unbuffer {net root inverted} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && ![$inst isDoNotTouch]} {
      set output_net [[$inst findITerm Y] getNet]
      incr removed [unbuffer $output_net $root [expr {$inverted ^ [string match INV* $master]}]]
      odb::dbInst_destroy $inst
      if {[llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] takes scan_en through an odd number of inverters"
    } elseif {$net ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  return $removed
}

set enable_net [[$enable_buffer findITerm Y] getNet]
puts "scan stitch: [unbuffer $enable_net $enable_net 0] buffers and inverters taken off scan_en"

# scan enable tree
# The loads behind the port buffer are split into groups of at most
# SCAN_ENABLE_FANOUT pins that lie together, each driven by a buffer at its
# centre, level by level until the port buffer drives no more than that. Leaf
# buffers and their nets within 50 um (half perimeter) are held with
# dont_touch, so that repair keeps them as they are. A group split across a
# slice or a strip can span a few hundred um, and repair may buffer those
# and the upper levels.
set fanout $::env(SCAN_ENABLE_FANOUT)
set sinks [located [lmap iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]]
set held_span [expr {50 * [$block getDbUnitsPerMicron]}]
set level 0
set buffers 0
set leaves {}
while {[llength $sinks] > $fanout} {
  set drivers {}
  set index 0
  foreach group [split_groups $sinks $fanout] {
    set name "scan_en_tree_${level}_$index"
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    set sum_x 0
    set sum_y 0
    set xs {}
    set ys {}
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $enable_net
    if {$level == 0 && $span <= $held_span} {
      lappend leaves $inst $net
    }
    lappend drivers {*}[located [$inst findITerm A]]
    incr buffers
    incr index
  }
  set sinks $drivers
  incr level
}
foreach object $leaves {
  $object setDoNotTouch 1
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels, at most $fanout loads a buffer, [expr {[llength $leaves] / 2}] leaves held"
