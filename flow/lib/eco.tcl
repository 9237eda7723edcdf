# Timing ECO on a clocked placement, shared by both levels: one more repair round, on
# sign-off's own parasitics where a sign-off run has left them. Unchanged cells stay.
proc timing_eco {name reports} {
  set parasitics build/signoff/$name/parasitics
  if {[file exists $parasitics/slow.spef] && [file exists $parasitics/fast.spef]} {
    read_spef -corner slow $parasitics/slow.spef
    read_spef -corner fast $parasitics/fast.spef
  } else {
    estimate_parasitics -placement
  }

  set top [ord::get_db_block]
  set unchanged {}
  foreach inst [$top getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged [$inst getName]
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup
  repair_timing -hold -hold_margin 10
  foreach name $unchanged {
    set inst [$top findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  detailed_placement
  check_placement

  estimate_parasitics -placement
  report_checks -path_delay max -corner slow -group_path_count 10 > $reports/eco_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 10 > $reports/eco_hold.txt
  report_design_area > $reports/eco_area.txt
  report_timing_summary $reports/eco_area.txt
}
