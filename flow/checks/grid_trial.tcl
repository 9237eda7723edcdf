# Trial of the top's power grid with other strap pitches, on a finished database: the
# supply wires and pins are taken off, top_grid lays the grid again with the pitches
# given, and the layout tool's static solver gives the drop on VDD at the slow corner,
# fed over the M9 straps, with the cells' power from the timer's default activity and
# the SRAMs' from their views. Its figures are that tool's estimate, not sign-off's.
# GRID_STAGE names the database, GRID_PITCHES the M5, M6, M7 and M8/M9 pitches in um, and
# GRID_OUT the folder for the voltage of every supply pin (vdd.csv). GRID_VSRC, optional,
# feeds VDD at the pads that a file lists (x, y, size, volts), in place of the M9 straps.
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/grid.tcl
foreach name {GRID_STAGE GRID_PITCHES GRID_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set pitches $::env(GRID_PITCHES)
if {[llength $pitches] != 4} { error "GRID_PITCHES needs four pitches, not '$pitches'" }
set macro_mw [expr {[info exists ::env(GRID_MACRO_MW)] ? $::env(GRID_MACRO_MW) : ""}]
if {[llength $macro_mw] % 2} { error "GRID_MACRO_MW needs pairs of a master and mW, not '$macro_mw'" }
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
# GRID_DEF, optional: the DEF with the new grid, for flow/checks/drop_estimate.tcl
if {[info exists ::env(GRID_DEF)] && $::env(GRID_DEF) ne ""} {
  write_def $::env(GRID_DEF)
}
# GRID_MACRO_MW, optional: pairs of a macro's master and its power in mW, given to every
# instance of it (the tile's timing view carries no power, so without it the solver sees
# the tiles draw next to nothing).
if {[info exists ::env(GRID_MACRO_MW)] && $::env(GRID_MACRO_MW) ne ""} {
  set given 0
  foreach {master milliwatts} $::env(GRID_MACRO_MW) {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}] -corner slow
      incr found
    }
    if {$found == 0} { error "GRID_MACRO_MW names $master, which has no instance" }
    puts "grid trial: $found instances of $master at $milliwatts mW"
    incr given $found
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner slow
if {[info exists ::env(GRID_VSRC)] && $::env(GRID_VSRC) ne ""} {
  analyze_power_grid -net VDD -corner slow -vsrc $::env(GRID_VSRC) -voltage_file $::env(GRID_OUT)/vdd.csv
} else {
  analyze_power_grid -net VDD -corner slow -source_type FULL -voltage_file $::env(GRID_OUT)/vdd.csv
}
