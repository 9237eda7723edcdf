# seaspray_top power grid (flow/seaspray_top/grid.tcl) on the floorplan
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/grid.tcl
load_stage $build floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The floorplan keeps the south pins clear of the M5 straps by m5_straps.
if {[lindex $m5_straps 2] != [lindex $grid_pitches 0]} {
  error "m5_straps has the pitch [lindex $m5_straps 2], and grid_pitches [lindex $grid_pitches 0]"
}
top_grid {*}$grid_pitches
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build pdn
