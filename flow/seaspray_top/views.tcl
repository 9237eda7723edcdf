# seaspray_top hand-off views: LEF abstract, a timing model of one corner a session, and the SDC
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/seaspray_top/setup.tcl
load_stage $build final
set_layout_rules

# Parasitics come first, since the SDC places the port budgets by the clock arrival it sees.
read_spef $build/final_$view_corner.spef

# Without the driving cell, which a model would count into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -corner $view_corner -library_name seaspray_top_$view_corner $build/views/seaspray_top_$view_corner.lib

# The abstract and the constraints as read do not depend on the corner.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/seaspray_top.lef
  write_sdc -no_timestamp $build/views/seaspray_top.sdc
}
