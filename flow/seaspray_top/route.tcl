# seaspray_top detailed route and filler cells
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
load_stage $build groute
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[layout_hook detailed_route]

# Fillers
# Plain fillers only, as in the tile: the decap cells' M1 obstructions can land beside
# the router's pin-access metal.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement

# The stage is saved ahead of extraction, which can drop the router's patches.
save_stage $build route

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/route_check.rpt
set handle [open $reports/route_area.txt w]
puts $handle [format "router_violations %d" [router_violations $reports/route_check.rpt]]
puts $handle [format "wiring_faults %d" [check_wiring]]
puts $handle [format "antenna_violations %d" [check_antennas -report_file $reports/route_antenna.txt]]
close $handle
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_timing_summary $reports/route_area.txt
report_broadcast $reports/route_broadcast.txt slow
