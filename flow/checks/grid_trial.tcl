# Trial of the top's power grid with other strap pitches, on a finished database: the
# supply wires and pins are taken off, top_grid lays the grid again with the pitches
# given, and the layout tool's static solver gives the drop on VDD at the slow corner,
# fed over the M9 straps, with the cells' power from the timer's default activity and
# the SRAMs' from their views. Its figures are that tool's estimate, not sign-off's.
# GRID_STAGE names the database, GRID_PITCHES the M5, M6 and M7 pitches in um, and
# GRID_OUT the folder for the voltage of every supply pin (vdd.csv).
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/grid.tcl
foreach name {GRID_STAGE GRID_PITCHES GRID_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set pitches $::env(GRID_PITCHES)
if {[llength $pitches] != 3} { error "GRID_PITCHES needs three pitches, not '$pitches'" }
load_stage $build $::env(GRID_STAGE)
set_layout_rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc $sdc_func

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
top_grid {*}$pitches
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner slow
analyze_power_grid -net VDD -corner slow -source_type FULL -voltage_file $::env(GRID_OUT)/vdd.csv
