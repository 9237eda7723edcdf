# seaspray_tile detailed route and filler cells
source flow/seaspray_tile/setup.tcl
load_stage $build groute
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[layout_hook detailed_route]

# Fillers
# Plain fillers only: the decap cells' M1 obstructions can land beside the router's
# pin-access metal once the wires are in.
filler_placement $fill_cells
global_connect
check_placement

# The stage is saved ahead of extraction, which can drop the router's patches.
save_stage $build route

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/route_check.rpt
set handle [open $reports/route_check.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $reports/route_area.txt w]
puts $handle [format "router_violations %d" $markers]
puts $handle [format "wiring_faults %d" [check_wiring]]
puts $handle [format "antenna_violations %d" [check_antennas -report_file $reports/route_antenna.txt]]
close $handle
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_timing_summary $reports/route_area.txt
