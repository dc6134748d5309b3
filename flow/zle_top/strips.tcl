set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# grid, hub and pll ring, by query
set grid_x0 {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "zle_slice"} {
    if {$grid_x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] grid_x0 grid_y0 grid_x1 grid_y1
    }
    set grid_x0 [expr {min($grid_x0, [$box xMin])}]
    set grid_y0 [expr {min($grid_y0, [$box yMin])}]
    set grid_x1 [expr {max($grid_x1, [$box xMax])}]
    set grid_y1 [expr {max($grid_y1, [$box yMax])}]
  } elseif {$master eq "clk_pll"} {
    set ring_x1 [expr {[$box xMax] / double($dbu) + $::env(PLL_RING)}]
    set ring_y1 [expr {[$box yMax] / double($dbu) + $::env(PLL_RING)}]
  }
}
foreach name {grid_x0 grid_y0 grid_x1 grid_y1} {
  set $name [expr {[set $name] / double($dbu)}]
}
set slot_width [expr {($grid_x1 - $grid_x0 - 2 * $::env(CHANNEL)) / 3.0}]
set slot_height [expr {($grid_y1 - $grid_y0 - 2 * $::env(CHANNEL)) / 3.0}]
set hub_x0 [expr {$grid_x0 + $slot_width + $::env(CHANNEL)}]
set hub_y0 [expr {$grid_y0 + $slot_height + $::env(CHANNEL)}]
set hub_x1 [expr {$hub_x0 + $slot_width}]
set hub_y1 [expr {$hub_y0 + $slot_height}]

# strips
# The east strip runs the full height of the core, the north strip takes the
# north-west corner, and the pll ring takes the south end of the west strip.
set strips [dict create \
  west [list $core_x0 $ring_y1 $grid_x0 $grid_y1] \
  east [list $grid_x1 $core_y0 $core_x1 $core_y1] \
  north [list $core_x0 $grid_y1 $grid_x1 $core_y1] \
  south [list $ring_x1 $core_y0 $grid_x1 $grid_y0] \
  hub [list $hub_x0 $hub_y0 $hub_x1 $hub_y1]]
dict for {name box} $strips {
  puts [format "strips: %s (%.2f, %.2f) to (%.2f, %.2f)" $name {*}$box]
}

# Keeps the cells whose names match the patterns inside the box, and with
# them every other logic cell of the same units, or of no unit, whose outputs
# reach only cells kept there, the given ports or, with blocks set, the
# slices' pins. Registers join only by name, so that a pipeline stage in
# front of a fence stays where its own inputs pull it. Names are matched
# without their escapes, so a bracket in a pattern is written as ?. Repair
# buffers join the group of their driver. The placer keeps all other cells
# out of the box.
proc fence {name boxes patterns {ports {}} {blocks 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members [dict create]
  set units [dict create {} 1]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        dict set members [$inst getName] 1
        dict set units [lindex [split [$inst getName] .] 0] 1
        break
      }
    }
  }
  set named [dict size $members]

  set candidates {}
  foreach inst [$block getInsts] {
    set unit [expr {[string first . [$inst getName]] < 0 ? {} : [lindex [split [$inst getName] .] 0]}]
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $units $unit] && [$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend candidates $inst
    }
  }
  set added 1
  while {$added} {
    set added 0
    set left {}
    foreach inst $candidates {
      set sinks 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          incr sinks
          set known 0
          foreach port $ports {
            if {[string match $port [$bterm getName]]} {
              set known 1
            }
          }
          if {!$known} {
            set inside 0
          }
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          incr sinks
          set sink_inst [$sink getInst]
          if {!([dict exists $members [$sink_inst getName]] || ($blocks && [[$sink_inst getMaster] isBlock]))} {
            set inside 0
          }
        }
      }
      if {$sinks && $inside} {
        $group addInst $inst
        dict set members [$inst getName] 1
        set added 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  puts "strips: $named named cells and [expr {[dict size $members] - $named}] cells of their logic fenced in $name"
}

# Registers and clock gates of a port's stage at the pins: those that the given input
# ports reach through logic, those that reach the given output ports through logic, the
# registers whose outputs reach only these, and the clock gates that clock only
# registers found here. The names come back as fence patterns.
proc sequential {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc cone {nets forward} {
  set seen [dict create]
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set found $inst block
      } elseif {[sequential $inst]} {
        if {!$forward || [[$iterm getMTerm] getName] ne "CLK"} {
          dict set found $inst 1
        }
      } else {
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
    if {$forward && [llength [$net getBTerms]]} {
      dict set found port 1
    }
  }
  return $found
}

proc data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc port_stage {ports} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    foreach port $ports {
      if {[string match $port [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend inputs [$bterm getNet]
        } else {
          lappend outputs [$bterm getNet]
        }
      }
    }
  }
  set stage [dict merge [cone $inputs 1] [cone $outputs 0]]
  set stage [dict remove $stage port]
  dict for {inst kind} $stage {
    if {$kind eq "block"} {
      dict unset stage $inst
    }
  }

  # registers that feed only the stage, one register deep
  set feeding {}
  dict for {inst kind} $stage {
    lappend feeding {*}[data_nets $inst]
  }
  set pins $stage
  foreach inst [dict keys [cone $feeding 0]] {
    if {[dict exists $pins $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sinks [cone [output_nets $inst] 1]
    set inside [dict size $sinks]
    foreach sink [dict keys $sinks] {
      if {![dict exists $pins $sink]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set stage $inst 1
    }
  }

  # clock gates of those registers
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [dict exists $stage $inst]} {
      continue
    }
    set sinks 0
    set inside 1
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
          if {![dict exists $stage [$iterm getInst]]} {
            set inside 0
          }
        }
      }
    }
    if {$sinks && $inside} {
      dict set stage $inst 1
    }
  }

  set patterns [lmap inst [dict keys $stage] {string map {\\ {} [ ? ] ?} [$inst getName]}]
  puts "strips: [llength $patterns] registers and clock gates at the pins of $ports"
  return $patterns
}

# fences
# Fences hold the registers whose place the data flow fixes, with the logic
# that feeds only them. The write buffer, the media port registers and the
# landing, issue and response buffer stages of the media ports fill the east
# strip beside the media data pins, with the count of the media queue's
# credits beside the read grant that it gates. Port 1's landing register sits
# at the east end of the north strip, where its beats come from the hub
# northward. The second stage of the host write data and the media read data
# toward the host sit in the corridor above the hub, halfway along their way,
# with the read data's valid and tag. The read stage's port select stays in
# the east strip, beside the two ports' stages, so that one line rather than
# two runs up the strip.
# The elided queue of the expansion sits in the north strip at the end of the
# channel between the north-west and north slots, where the wire from the
# merge at the hub's centre to the host output registers is split between its
# two cycles, and the media queue's credit register sits with it. The host
# port registers stand in a band along the west edge, beside the host pins,
# with the ingress counters of outstanding requests, whose every input comes
# from those registers. The register block and the clock generation take the
# west half of the south strip. The rest of the logic (distribution, merge
# control, allocator, detection and the reset stages) is placed freely and
# follows its nets into the hub and the strips.
#
# A fence keeps every other cell out, so each one leaves a lane free along
# the die edge for the port buffers and along its inner side for the
# repeaters of the nets that enter it. The two small fences leave the north
# strip open for the data buses that run along it.
set lane 2.0

# The placer spreads a fence's cells evenly over it. Over the whole strip,
# the east fence put the write buffer's entries 114 um south of their bits
# on average (run top-12), so it ends just below the media control pins,
# which stand 40 um below the media data bits.
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set media_bits [llength [get_ports media*_data*]]
set media_span [expr {$media_bits * $::env(MEDIA_PIN_TRACKS) * $m4_pitch}]
set east_y0 [expr {$core_y1 - 1.0 - $media_span - 40.0 - $lane}]
puts [format "strips: east fence from %.2f um, beside %d media data bits" $east_y0 $media_bits]
set host_band [list [expr {$core_x0 + $lane}] [expr {$hub_y0 - 50.0}] [expr {$core_x0 + $lane + 25.0}] $core_y1]
fence east_units [list [list [expr {$grid_x1 + $lane}] $east_y0 [expr {$core_x1 - $lane}] $core_y1]] \
  {u_wbuf.* u_merge.g_buffer* u_merge.g_issue* u_merge.g_landing?0?.* u_merge.issue_* u_merge.media_req_*
   u_merge.wbuf_read_* u_merge.back_* u_merge.buffer_* u_merge.response_ready* u_merge.fill_beat_out*
   u_merge.fill_last* u_merge.g_md_stage* u_merge.md_stage_* u_merge.u_md_data._* u_merge.read_credits*} {media*}
fence north_east_units [list [list [expr {$grid_x1 - 30.0 - $lane}] [expr {$grid_y1 + $lane}] [expr {$grid_x1 - $lane}] [expr {$grid_y1 + $lane + 15.0}]]] \
  {u_merge.g_landing?1?.*}
fence corridor_units [list [list $hub_x0 [expr {$grid_y1 + $lane}] $hub_x1 [expr {$core_y1 - $lane}]]] \
  {u_ingress.u_w2.* u_merge.u_md_data.* u_merge.md_valid* u_merge.md_tag*}
fence north_channel_units [list [list [expr {$hub_x0 - $lane - 30.0}] [expr {$grid_y1 + $lane}] [expr {$hub_x0 - $lane}] [expr {$grid_y1 + $lane + 25.0}]]] \
  {u_expand.el_* u_expand.md_owed* u_expand.md_credit*}
# the response's output and skid registers, found from its pins
set response_stage [port_stage {host_rsp_*}]
fence host_port_units [list $host_band] \
  [concat {u_ingress.u_w1.* u_ingress.rd_addr* u_ingress.rd_tag* u_ingress.rd_valid* u_ingress.rd_ready_q*
   u_ingress.wr_ready_q* u_ingress.reads_outstanding* u_ingress.writes_outstanding* u_dist.cmp_queue*
   u_dist.host_cmp_tag* u_dist.cmp_valid*} $response_stage] {host_*}
fence south_units [list [list $ring_x1 [expr {$core_y0 + $lane}] $hub_x1 [expr {$grid_y0 - $lane}]]] {u_regs.* u_clkgen.* reset_root_n*} {ahb_* core_*}

# The response and completion merges of the distribution unit take a response in the cycle
# it reaches the hub, so their registers and arbitration sit at the hub's centre, equally
# far from the four hub corners where the slices' response pins are. The slices' response
# queues and credits sit there too, since every response pin already reaches the merges.
# Left free, the buffers of those pins were placed over the north-west slice and
# legalized in the west strip, hundreds of micrometres from both ends of their nets.
set merge_half 30.0
set hub_centre_x [expr {($hub_x0 + $hub_x1) / 2.0}]
set hub_centre_y [expr {($hub_y0 + $hub_y1) / 2.0}]
fence hub_merge_units [list [list [expr {$hub_centre_x - $merge_half}] [expr {$hub_centre_y - $merge_half}] \
  [expr {$hub_centre_x + $merge_half}] [expr {$hub_centre_y + $merge_half}]]] \
  {u_dist.el_* u_dist.cmp_merge_* u_dist.cmp_open_q* u_dist.read_ahead_q* u_dist.write_ahead_q* u_dist.flush_*
   u_dist.rsp_* u_dist.g_rsp* u_dist.slice_rsp_credit*}

# The registers that face the slices sit at the hub corner where their two slices' pins
# are (slices 7 and 0 at the south-west corner, 1 and 2 at the north-west, 3 and 4 at the
# north-east and 5 and 6 at the south-east): the distribution unit's read copy, write
# registers and dictionary copy for the corner, and the merge's response lanes. Their
# names carry the slice in a flattened index, so the patterns are listed bit by bit.
proc indexed {name first count} {
  set patterns {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend patterns [format {%s?%d?$*} $name $index]
  }
  return $patterns
}

set corner_side 25.0
set corner_boxes [list \
  [list [expr {$hub_x0 + $lane}] [expr {$hub_y0 + $lane}]] \
  [list [expr {$hub_x0 + $lane}] [expr {$hub_y1 - $lane - $corner_side}]] \
  [list [expr {$hub_x1 - $lane - $corner_side}] [expr {$hub_y1 - $lane - $corner_side}]] \
  [list [expr {$hub_x1 - $lane - $corner_side}] [expr {$hub_y0 + $lane}]]]
set corner_slices {{7 0} {1 2} {3 4} {5 6}}
foreach corner {0 1 2 3} {
  lassign [lindex $corner_boxes $corner] x0 y0
  set patterns [concat [indexed u_dist.corner_rd_addr [expr {31 * $corner}] 31] \
    [indexed u_dist.corner_rd_tag [expr {12 * $corner}] 12] \
    [indexed u_dist.corner_dict_value [expr {64 * $corner}] 64]]
  foreach slice [lindex $corner_slices $corner] {
    set patterns [concat $patterns [indexed u_dist.slice_wr_payload [expr {64 * $slice}] 64] \
      [indexed u_dist.slice_wr_op [expr {3 * $slice}] 3] \
      [indexed u_dist.second_source_q [expr {2 * $slice}] 2] \
      [indexed u_dist.slice_wr_valid $slice 1] [indexed u_dist.slice_rd_valid $slice 1] \
      [indexed u_dist.second_q $slice 1] \
      [indexed u_merge.mrsp_data [expr {64 * $slice}] 64] [indexed u_merge.mrsp_id [expr {6 * $slice}] 6] \
      [indexed u_merge.mrsp_kind [expr {3 * $slice}] 3] [indexed u_merge.mrsp_valid $slice 1]]
  }
  fence hub_corner_$corner [list [list $x0 $y0 [expr {$x0 + $corner_side}] [expr {$y0 + $corner_side}]]] $patterns
}

# The clear engine's counters sit east of the merges, toward the media lanes.
fence hub_clear_units [list [list [expr {$hub_centre_x + $merge_half + $lane}] [expr {$hub_centre_y - 15.0}] \
  [expr {$hub_centre_x + $merge_half + $lane + 30.0}] [expr {$hub_centre_y + 15.0}]]] {u_merge.clear_*}

# The allocator's free-chunk fifo sits at the hub's south edge, between the two south
# corners, toward the register block that pushes its chunks. The dictionary load's
# registers sit there too, since the load's valid comes from the register block and its
# ready goes back there, each in a cycle of its own, and the value goes on to the corners.
fence hub_alloc_units [list [list [expr {$hub_centre_x - 35.0}] [expr {$hub_y0 + $lane}] \
  [expr {$hub_centre_x + 35.0}] [expr {$hub_y0 + $lane + 40.0}]]] {u_alloc.* u_dist.dict_*}

# The read lane's queue, credits and scheduling sit at the hub's south-west corner, where
# the host lanes enter the hub, above the corner's own registers. The middle stage of
# host_enable on its way from the register block to the host pins sits there too.
fence hub_read_units [list [list [expr {$hub_x0 + $lane}] [expr {$hub_y0 + 2 * $lane + $corner_side}] \
  [expr {$hub_x0 + $lane + $corner_side}] [expr {$hub_y0 + 2 * $lane + $corner_side + 30.0}]]] \
  {u_dist.rd_* u_dist.in_rd_credit* u_ingress.enable_pipe_q*}

# The write lane's queue and credits sit above the read lane, on the hub's west side.
fence hub_write_units [list [list [expr {$hub_x0 + $lane}] [expr {$hub_y0 + 3 * $lane + $corner_side + 30.0}] \
  [expr {$hub_x0 + $lane + $corner_side}] [expr {$hub_y1 - 2 * $lane - $corner_side}]]] \
  {u_dist.wr_* u_dist.in_wr_credit* u_dist.repeat_value_q*}
