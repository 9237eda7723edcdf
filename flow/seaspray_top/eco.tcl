# seaspray_top timing ECO on the clocked placement
source flow/seaspray_top/setup.tcl
source flow/lib/eco.tcl
load_stage $build cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules

timing_eco seaspray_top $reports
save_stage $build eco
