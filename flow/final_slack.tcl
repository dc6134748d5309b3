# worst slack of each check and corner
# The final report reads the extracted wires once for all corners, which
# can leave the fast corner's hold a few ps off the sign-off figure, so each
# corner reads them again on its own, as in the ECO. The constraints are
# those of the final database, in function mode.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Paths to output ports take a path group of their own, so that the worst
# path of each group names one kind of check (setup, output setup, recovery
# and so on), as the sign-off gives them apart.
group_path -name output_ports -to [all_outputs]

set report [open $::env(REPORTS_DIR)/6_final_slack.rpt w]
foreach corner $::env(CORNERS) {
  foreach {side kinds} {max {setup output_setup} min {hold output_hold}} {
    set worst {}
    foreach kind $kinds {
      dict set worst $kind none
    }
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
      set kind [string map {" " _} [$end check_role]]
      set slack [get_property $end slack]
      if {![dict exists $worst $kind] || [dict get $worst $kind] eq "none" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
    dict for {kind slack} $worst {
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      puts $report "$kind func $corner $slack"
    }
  }
}
close $report
