# seaspray_tile global route, then repair against global-route parasitics
source flow/seaspray_tile/setup.tcl
load_stage $build cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules

# Global route
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt {*}[layout_hook global_route]

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing today. It
# stays in the flow so that a LEF with rules gets its bridges here.
set antennas [check_antennas -report_file $reports/groute_antenna.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/groute_antenna.txt
}

# Timing before repair
# The port budgets count from the mean clock arrival that the SDC finds as it is read,
# so it is read again whenever the wires' parasitics change.
estimate_parasitics -global_routing
read_sdc $sdc_func
file delete $reports/groute_before.txt
report_timing_summary $reports/groute_before.txt

# Repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental

save_stage $build groute

# Reports
estimate_parasitics -global_routing
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.txt
report_design_area > $reports/groute_area.txt
report_timing_summary $reports/groute_area.txt
