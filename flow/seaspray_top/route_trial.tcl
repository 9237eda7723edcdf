# seaspray_top trial global route of a stage (STAGE, place by default), which times the
# broadcast trees on their routes
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
load_stage $build $stage
if {$stage ne "place"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $sdc_func
set_layout_rules

global_route -congestion_report_file $reports/${stage}_groute_congestion.txt
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/${stage}_groute_setup.txt
set handle [open $reports/${stage}_groute_area.txt w]
close $handle
report_timing_summary $reports/${stage}_groute_area.txt
report_broadcast $reports/${stage}_groute_broadcast.txt slow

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
set handle [open $reports/${stage}_groute_layers.txt w]
puts $handle "layer guide_um share"
foreach layer [lsort [dict keys $lengths]] {
  puts $handle [format "%s %.0f %.3f" $layer [microns_of [dict get $lengths $layer]] [expr {double([dict get $lengths $layer]) / $total}]]
}
close $handle
