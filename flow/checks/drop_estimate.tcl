# Static drop on VDD of the top's DEF, by OpenROAD at the typical corner
#
# The layout tool's own solver read the tiles' drop five times lower than sign-off on
# the same grid, while this one read within a tenth of it (runs/top_26.rst), so grid
# trials are judged here. Each tile is given its own run's power and each SRAM the
# specification's, and the feed is the bump list of bumps.py. Inputs come from the
# environment: DEF, LEFS (technology first), VSRC, MACRO_MW (pairs of master and mW)
# and OUT, the folder for vdd.csv.
foreach name {DEF LEFS VSRC MACRO_MW OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(LEFS) { read_lef $lef }
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
    if {[llength $found] != 1} { error "no single typical library for $group $vt" }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty build/seaspray_tile/views/seaspray_tile_typical.lib
read_def $::env(DEF)
read_sdc constraints/seaspray_top.func.sdc

# Resistances as sign-off takes them: the platform's layers and cuts, and M8 and M9
# at 10 ohm/um of minimum width
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
foreach {master milliwatts} $::env(MACRO_MW) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    incr count
  }
  if {$count == 0} { error "MACRO_MW names $master, which has no instance" }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
analyze_power_grid -net VDD -vsrc $::env(VSRC) -voltage_file $::env(OUT)/vdd.csv
