# seaspray_tile views for the top: LEF abstract and a timing model of one corner a session
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/seaspray_tile/setup.tcl
load_stage $build cts

# Without the driving cell, which a model would count into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -corner $view_corner -library_name seaspray_tile_$view_corner $build/views/seaspray_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/seaspray_tile.lef
}
