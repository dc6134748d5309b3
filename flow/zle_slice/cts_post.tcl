set block [ord::get_db_block]

proc clock_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# leaves of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [list $net [$iterm getInst] [[clock_root_net $net] getName]]
      }
    }
  }
}

# SRAM clock buffers
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# net above the nearest leaf of its clock, so that it sits at the leaves'
# depth. Hung straight on a register leaf, the pin's 25 fF and the wire round
# the macro to it slowed that leaf's edges past the clock slew limit.
set index 0
foreach item $::sram_clocks {
  lassign $item name root
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best {}
  set best_distance {}
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of $root for $name"
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType [$parent getSigType]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  incr index

  # The buffer goes outside the macro's row halo (MACRO_ROWS_HALO_X, 1.08 um),
  # on the side that holds the pin, and the detailed placement below makes it
  # legal.
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - [[$best getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $name on [$buffer getName] from [$parent getName], above [$best getName]"
}

# repair against the built tree
# Port budgets count from the clock's mean arrival at the registers, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
