# seaspray_tile views for the top: LEF abstract and a timing model of one corner a session
# VIEW_SOURCE names the stage (final by default, or cts for early views).
set view_corner $::env(VIEW_CORNER)
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set corners [list $view_corner]
source flow/seaspray_tile/setup.tcl
load_stage $build $view_source
set_layout_rules

# Parasitics come first, since the SDC places the port budgets by the clock arrival it sees.
if {$view_source eq "final"} {
  read_spef $build/final_$view_corner.spef
} else {
  estimate_parasitics -placement
}

# Without the driving cell, which a model would count into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -corner $view_corner -library_name seaspray_tile_$view_corner $build/views/seaspray_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/seaspray_tile.lef
}
