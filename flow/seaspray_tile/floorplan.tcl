# seaspray_tile floorplan: outline, rows, scan flops, taps and pins
source flow/seaspray_tile/setup.tcl
source flow/lib/scan.tcl

read_verilog $netlist
link_design $block
read_sdc $sdc_func
set_layout_rules

# Outline
# The core is sized from the cell area of the scan netlist, so the swap to SDFHx1
# that follows is counted in the 58%.
set flops 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQNx1_* [$master getName]]} { incr flops }
}
set db [ord::get_db]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$cell_area + $flops * ([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / 1e6}]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / 1000.0}]
set row_height [expr {[$site_object getHeight] / 1000.0}]
set sites [expr {int(ceil($scan_area / $utilization / ($rows * $row_height) / $site_width))}]
set die [list 0 0 [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Scan flops
set swapped [swap_scan_flops scan_en]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins by interface
# West: own bank. North and south: halo rows from and to the neighbours.
# East: hub broadcast, step sizes, stall, slope bus, partial sums, clock, reset and test.
# The bank pins keep to the middle 84 um of the west edge, where the bank sits.
set die_height [expr {$rows * $row_height}]
set bank_span [list [expr {int(($die_height - 84.0) / 2)}] [expr {int(($die_height + 84.0) / 2)}]]
set_io_pin_constraint -pin_names [get_ports {bank_rd_* bank_wr_*}] -region left:[join $bank_span -]
set_io_pin_constraint -pin_names [get_ports halo_n_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {halo_s_* halo_out_*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {tap_* stall step_* rhs_* dot_* clk rst_n scan_* test_mode}] -region right:*

# Every rail meets each strap in a stack of vias whose M3 pads reach past the north and
# south edges, so the M3 pins there keep 0.1 um clear of each strap pair.
set die_width [expr {$sites * $site_width}]
set strap_clearance {}
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set low [format %.3f [expr {$x - $strap_width / 2 - 0.1}]]
  set high [format %.3f [expr {$x + $strap_width * 1.5 + $strap_spacing + 0.1}]]
  foreach edge {top bottom} { lappend strap_clearance -exclude $edge:$low-$high }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$strap_clearance

save_stage $build floorplan

# Figures
set die [[ord::get_db_block] getDieArea]
set handle [open $reports/floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $handle [format "synthesis_area_um2 %.1f" $cell_area]
puts $handle [format "scan_area_um2 %.1f" $scan_area]
puts $handle [format "scan_flops %d" $swapped]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * $scan_area / ([$die dx] * [$die dy] / 1e6)}]]
close $handle
