set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to scan flops
# SDFH and SDFL match DFFHQN and DFFLQN in drive, pins and polarity (QN) and
# add SE and SI. Their pin lists differ, so each flop is made anew under its
# own name rather than swapped in place. The exclusions are tested ahead of
# that match, since the flops that they name, such as those with an
# asynchronous reset, may have no twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set master [$db findMaster SDF${edge}x${drive}_$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan swap: $swapped flops to scan flops, [llength $kept] left out by SCAN_EXCLUDE"
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
