# seaspray_top trial global route of the placement, which times the broadcast trees on their routes
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
load_stage $build place
read_sdc $sdc_func
set_layout_rules

global_route -congestion_report_file $reports/route_trial_congestion.txt
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/route_trial_setup.txt
set handle [open $reports/route_trial_area.txt w]
close $handle
report_timing_summary $reports/route_trial_area.txt
report_broadcast $reports/route_trial_broadcast.txt slow

# Layers of the trees' routes, by the length of their guides
set lengths [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [llength [$net getGuides]] == 0} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
set handle [open $reports/route_trial_layers.txt w]
puts $handle "layer guide_um share"
foreach layer [lsort [dict keys $lengths]] {
  puts $handle [format "%s %.0f %.3f" $layer [microns_of [dict get $lengths $layer]] [expr {double([dict get $lengths $layer]) / $total}]]
}
close $handle
