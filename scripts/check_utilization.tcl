set level $::env(LEVEL)
set failures {}

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_um {box dbu} {
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# placed cells and macros, fill left out
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "[$inst getName] is not placed"
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [box_um [$inst getBBox] $dbu] x0 y0 x1 y1
  set item [list [$master getName] $x0 $y0 $x1 $y1]
  if {[$master isBlock]} {
    lappend macros $item
  } else {
    lappend cells $item
  }
}

proc area {items} {
  set sum 0.0
  foreach item $items {
    lassign $item name x0 y0 x1 y1
    set sum [expr {$sum + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $sum
}

# whole core
# The core counts the macros' area, as the floorplan step does.
lassign [box_um [$block getCoreArea] $dbu] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ([area $cells] + [area $macros]) / $core_area}]
puts [format "utilization: %s: core %.2f x %.2f um, %d cells and %d macros, %.1f%%" $level \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [llength $cells] [llength $macros] $utilization]
if {$::env(UTILIZATION_MAX) ne "" && $utilization > $::env(UTILIZATION_MAX)} {
  lappend failures [format "utilization %.1f%% is over %s%%" $utilization $::env(UTILIZATION_MAX)]
}

# regions of the top
# The slots are the box of the partition copies in three columns and three
# rows. Each strip is the part of the rows outside that box on its side, and
# the hub is the middle slot. The east strip takes its corners, the north
# strip the north-west one, as the plan draws them.
if {$::env(REGION_LIMITS) ne ""} {
  set slots [lsearch -all -inline -index 0 $macros $::env(PARTITION)]
  if {[llength $slots] != $::env(PARTITION_COPIES)} {
    lappend failures "found [llength $slots] copies of $::env(PARTITION), not $::env(PARTITION_COPIES)"
    set slots {}
  }
}
if {$::env(REGION_LIMITS) ne "" && [llength $slots]} {
  set grid_x0 [tcl::mathfunc::min {*}[lmap slot $slots {lindex $slot 1}]]
  set grid_y0 [tcl::mathfunc::min {*}[lmap slot $slots {lindex $slot 2}]]
  set grid_x1 [tcl::mathfunc::max {*}[lmap slot $slots {lindex $slot 3}]]
  set grid_y1 [tcl::mathfunc::max {*}[lmap slot $slots {lindex $slot 4}]]
  set hub_x0 [expr {$grid_x0 + ($grid_x1 - $grid_x0) / 3.0}]
  set hub_x1 [expr {$grid_x1 - ($grid_x1 - $grid_x0) / 3.0}]
  set hub_y0 [expr {$grid_y0 + ($grid_y1 - $grid_y0) / 3.0}]
  set hub_y1 [expr {$grid_y1 - ($grid_y1 - $grid_y0) / 3.0}]

  proc region {x y} {
    upvar grid_x0 gx0 grid_y0 gy0 grid_x1 gx1 grid_y1 gy1 hub_x0 hx0 hub_y0 hy0 hub_x1 hx1 hub_y1 hy1
    if {$x > $gx1} { return east }
    if {$y > $gy1} { return north }
    if {$x < $gx0} { return west }
    if {$y < $gy0} { return south }
    if {$x >= $hx0 && $x <= $hx1 && $y >= $hy0 && $y <= $hy1} { return hub }
    return channels
  }

  proc area_of {areas name} {
    if {[dict exists $areas $name]} {
      return [dict get $areas $name]
    }
    return 0.0
  }

  set row_area [dict create]
  set cell_area [dict create]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox] $dbu] x0 y0 x1 y1
    set cuts [list $x0 $x1]
    foreach cut [list $grid_x0 $hub_x0 $hub_x1 $grid_x1] {
      if {$cut > $x0 && $cut < $x1} {
        lappend cuts $cut
      }
    }
    set cuts [lsort -real $cuts]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
      set name [region [expr {($left + $right) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      dict set row_area $name [expr {[area_of $row_area $name] + ($right - $left) * ($y1 - $y0)}]
    }
  }
  foreach cell $cells {
    lassign $cell name x0 y0 x1 y1
    set name [region [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    dict set cell_area $name [expr {[area_of $cell_area $name] + ($x1 - $x0) * ($y1 - $y0)}]
  }

  foreach name {west north east south hub channels} {
    if {[area_of $row_area $name] == 0} {
      puts "utilization: $level $name: no rows"
      if {[dict exists $::env(REGION_LIMITS) $name]} {
        lappend failures "the $name strip has no rows"
      }
      continue
    }
    set used [area_of $cell_area $name]
    set share [expr {100.0 * $used / [dict get $row_area $name]}]
    puts [format "utilization: %s %s: %.1f of %.1f um2 of rows, %.1f%%" $level $name $used [dict get $row_area $name] $share]
    if {[dict exists $::env(REGION_LIMITS) $name] && $share > [dict get $::env(REGION_LIMITS) $name]} {
      lappend failures [format "%s strip at %.1f%% is over %s%%" $name $share [dict get $::env(REGION_LIMITS) $name]]
    }
  }
}

if {[llength $failures]} {
  puts "utilization: $level failed: [join $failures {; }]"
  exit 1
}
puts "utilization: $level passed"
