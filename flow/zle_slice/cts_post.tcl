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

# SRAM clock pins onto the nearest leaf of their own clock
foreach item $::sram_clocks {
  lassign $item name root
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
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
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of $root for $name"
  }
  [$inst findITerm clk] connect $best
  puts "clock tree: $name on [$best getName]"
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
