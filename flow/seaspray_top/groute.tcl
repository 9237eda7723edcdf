# seaspray_top global route, then repair against global-route parasitics
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
load_stage $build cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers
# The clock tree's planned buffers and pads are made after the power grid's global
# connection, so their supply pins are joined here.
global_connect

# Global route
set_routing_layers -signal $min_layer-$max_layer
set first_overflow [global_route_overflow -verbose -allow_congestion -congestion_report_file $reports/groute_congestion.rpt {*}[layout_hook global_route]]

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing today.
set antennas [check_antennas -report_file $reports/groute_antenna.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/groute_antenna.txt
}

# Timing before repair
estimate_parasitics -global_routing
read_sdc $sdc_func
file delete $reports/groute_before.txt
report_timing_summary $reports/groute_before.txt
report_broadcast $reports/groute_before_broadcast.txt slow

# Repair
# The planned trees are dont_touch, so the repairs leave their buffers and nets alone.
# Hold is repaired here because the clock tree's global routes cost up to 24 ps of it.
# No repair_design here: on these routes it buffered 68,000 nets as long wires, which
# took setup from -125 to -641 ps and left 305 tracks of overflow. Limits are repaired on
# extracted wires in the ECO. The route is then made again in full rather than updated,
# since only a full route reports its overflow.
repair_timing -setup
repair_timing -hold -hold_margin 10
puts "repair buffers that changed group: [free_repair_buffers]"
detailed_placement
check_placement
check_supplies
set overflow [global_route_overflow -verbose -allow_congestion -congestion_report_file $reports/groute_congestion.rpt {*}[layout_hook global_route]]

save_stage $build groute

# Reports
estimate_parasitics -global_routing
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.txt
report_design_area > $reports/groute_area.txt
report_timing_summary $reports/groute_area.txt
set handle [open $reports/groute_area.txt a]
puts $handle "overflow_first_route $first_overflow"
puts $handle "overflow $overflow"
close $handle
report_broadcast $reports/groute_broadcast.txt slow

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
  file rename -force $build/groute.odb $build/groute_overflow.odb
  file rename -force $build/groute.def $build/groute_overflow.def
  error "global route ends with $overflow tracks of overflow"
}
