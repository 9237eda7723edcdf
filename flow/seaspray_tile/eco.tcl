# seaspray_tile timing ECO on the clocked placement
source flow/seaspray_tile/setup.tcl
source flow/lib/eco.tcl
load_stage $build cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules

timing_eco seaspray_tile $reports
save_stage $build eco
