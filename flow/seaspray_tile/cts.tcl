# seaspray_tile clock tree, then repair against the propagated clock
source flow/seaspray_tile/setup.tcl
load_stage $build place
read_sdc $sdc_func
set_layout_rules

# Tree
# The skew must stay bounded (the tool hook gives the bound), because the top's tree
# is balanced against the tile's insertion delay.
clock_tree_synthesis {*}[layout_hook tree] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

save_stage $build cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
set handle [open $reports/cts_latency.txt w]
puts $handle [format "clock_latency_ps %.1f" [mean_clock_arrival clk slow]]
close $handle
report_design_area > $reports/cts_area.txt
report_timing_summary $reports/cts_area.txt
