# seaspray_top floorplan: outline from the tile's size, slots, keep-out, hub and pins
source flow/seaspray_top/setup.tcl
source flow/lib/scan.tcl

read_verilog $netlist
link_design $block
read_sdc $sdc_func
set_layout_rules

set db [ord::get_db]
set top [ord::get_db_block]
proc microns {dbu} { expr {$dbu / 1000.0} }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size seaspray_tile] tile_width tile_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_256x256] slope_width slope_height
lassign [master_size fakeregfile_128x64] weights_width weights_height

# Outline
# A slot is a bank, the gap for its wrapper and a tile (or two slope macros and the
# gap for their wrappers, where that is wider). Five slots and four channels
# set the width, and row 0 with its margin and clearance below the keep-out sets the
# height. The keep-out's south edge lies at (1/3 - sqrt(share * aspect) / 2) H.
set slot_width [expr {max($bank_width + $bank_gap + $tile_width, 2 * $slope_width + $bank_gap)}]
set slot_height [expr {max($tile_height, $bank_height)}]
set side_over_height [expr {sqrt($keepout_share * $aspect)}]
set south_share [expr {1.0 / 3 - $side_over_height / 2}]
set width_from_slots [expr {2 * $margin + 5 * $slot_width + 4 * $channel}]
set height_from_keepout [expr {($margin + $slot_height + $channel) / $south_share}]
# Column 0 must also clear the keep-out's west edge, at (1/3 - side / 2 W) of the width.
set west_share [expr {1.0 / 3 - $side_over_height / $aspect / 2}]
set width_from_column [expr {($margin + $slot_width + $channel) / $west_share}]
set height [expr {max($width_from_slots / $aspect, $width_from_column / $aspect, $height_from_keepout)}]
# Height in steps of 1.08 um (four rows) gives a width of 1.35 um steps, on the site grid.
set height [expr {ceil($height / 1.08) * 1.08}]
set width [expr {$height * $aspect}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Keep-out
# Its edges are snapped outward to the row and site grid, and rows stop 1.08 um
# (four rows) short of it, so that the rails of the nearest cells stay whole.
set side [expr {$side_over_height * $height}]
set keepout [list \
  [expr {floor(($width / 3 - $side / 2) / 0.054) * 0.054}] [expr {floor(($height / 3 - $side / 2) / 0.27) * 0.27}] \
  [expr {ceil(($width / 3 + $side / 2) / 0.054) * 0.054}] [expr {ceil(($height / 3 + $side / 2) / 0.27) * 0.27}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set row_margin 1.08
set dbu_per_micron [[$db getTech] getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu_per_micron)} }
odb::dbBlockage_create $top [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $top [[$db getTech] findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]
}

# Rows are cut at the keep-out, so that no tap, filler or rail lands in it.
foreach row [$top getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y1 - $row_margin || [microns [$box yMin]] >= $keepout_y2 + $row_margin} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set y [$box yMin]
  set x1 [$box xMin]
  set x2 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu [expr {$keepout_x1 - $row_margin}]] - $x1) / $spacing}]
  set east_start [expr {$x1 + int(ceil(double([dbu [expr {$keepout_x2 + $row_margin}]] - $x1) / $spacing)) * $spacing}]
  set east_sites [expr {($x2 - $east_start) / $spacing}]
  odb::dbRow_create $top ${name}_west $row_site $x1 $y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $top ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $spacing
}

# Slot rows: rows 0 and 1 from the south edge, rows 2 and 3 from the north edge.
# The spine between rows 1 and 2 takes the rest of the height.
set row_y [list \
  $margin \
  [expr {$margin + $slot_height + $channel}] \
  [expr {$height - $margin - 2 * $slot_height - $channel}] \
  [expr {$height - $margin - $slot_height}]]
proc slot_x {column} { expr {$::margin + $column * ($::slot_width + $::channel)} }
if {[lindex $row_y 2] < $keepout_y2 + $channel} {
  error "row 2 overlaps the keep-out's clearance"
}
if {[slot_x 0] + $slot_width + $channel > $keepout_x1} {
  error "column 0 overlaps the keep-out's clearance"
}

# Macros snap to the site grid: banks down and tiles up, so no channel passes 12 um.
proc snap {value} { expr {floor($value / 0.054 + 1e-6) * 0.054} }
proc snap_up {value} { expr {ceil($value / 0.054 - 1e-6) * 0.054} }
proc snap_row {value} { expr {round($value / 0.27) * 0.27} }

# Banks and tiles in the serpentine
# A tile is flipped (MX) where its previous band lies south or its next band north,
# so halo_n_ and halo_s_ face their neighbours. Its bank is mirrored to face it.
set band 0
set bank_regions {}
set control_pins {}
set tile_centre_x 0.0
set tile_centre_y 0.0
foreach slot $band_slots {
  lassign $slot row column
  set x [slot_x $column]
  set y [lindex $row_y $row]
  set flip 0
  if {$band > 0 && [lindex $band_slots $band-1 0] < $row} { set flip 1 }
  if {$band < 15 && [lindex $band_slots $band+1 0] > $row} { set flip 1 }
  if {$previous_band_edge eq "south"} { set flip [expr {!$flip}] }
  set name [format %02d $band]
  place_macro -macro_name u_bank_$name.u_macro -location [list [snap $x] [snap_row [expr {$y + ($slot_height - $bank_height) / 2}]]] \
    -orientation [expr {$flip ? "R180" : "MY"}]
  set tile_x [expr {$x + $bank_width + $bank_gap}]
  place_macro -macro_name u_tile_$name -location [list [snap_up $tile_x] [snap_row $y]] \
    -orientation [expr {$flip ? "MX" : "R0"}]
  lappend bank_regions u_bank_$name [list $x $y $tile_x [expr {$y + $slot_height}]]
  lappend control_pins [expr {$tile_x + $tile_width}] [expr {$y + $slot_height / 2}]
  set tile_centre_x [expr {$tile_centre_x + ($tile_x + $tile_width / 2) / 16}]
  set tile_centre_y [expr {$tile_centre_y + ($y + $slot_height / 2) / 16}]
  incr band
}

# Slope macros beside the west edge, two to a slot, pins facing the slot's middle
set half 0
foreach slot $slope_slots {
  lassign $slot row column
  set x [slot_x $column]
  set y [snap_row [lindex $row_y $row]]
  place_macro -macro_name u_slope_[expr {2 * $half}].u_macro -location [list [snap $x] $y] -orientation MY
  place_macro -macro_name u_slope_[expr {2 * $half + 1}].u_macro \
    -location [list [snap_up [expr {$x + $slot_width - $slope_width}]] $y] -orientation R0
  incr half
}

# Hub in the spine, east of the keep-out, where the farthest tile's control pins
# (on the tiles' east edges) are nearest. A 120 um square box around that point holds it.
set spine_y1 [expr {[lindex $row_y 1] + $slot_height + $channel}]
set spine_y2 [expr {[lindex $row_y 2] - $channel}]
set best {}
for {set hub_x [expr {$keepout_x2 + $channel + 60}]} {$hub_x <= $width - $margin - 60} {set hub_x [expr {$hub_x + 5}]} {
  for {set hub_y [expr {$spine_y1 + 60}]} {$hub_y <= $spine_y2 - 60} {set hub_y [expr {$hub_y + 5}]} {
    set farthest 0.0
    foreach {pin_x pin_y} $control_pins {
      set farthest [expr {max($farthest, abs($pin_x - $hub_x) + abs($pin_y - $hub_y))}]
    }
    if {$best eq "" || $farthest < [lindex $best 0]} { set best [list $farthest $hub_x $hub_y] }
  }
}
lassign $best hub_reach hub_x hub_y
set hub [list [expr {$hub_x - 60}] [expr {$hub_y - 60}] [expr {$hub_x + 60}] [expr {$hub_y + 60}]]
set weights_x [expr {$hub_x - $weights_width / 2}]
set weights_y [expr {$hub_y - $weights_height / 2}]
place_macro -macro_name u_weights.u_macro -location [list [snap $weights_x] [snap_row $weights_y]] -orientation R0

# The weight memory stands among the hub's cells, which the placer packs against its
# edges. Its pins are all on the west edge (M4) beside its supply pins, and in the layout
# of run top_9 before this clearance the router left 591 violations at its two upright
# edges (6 in the final layout of top_8). Soft blockages keep the placer's cells 4 um off the
# pin edge and 1.5 um off the others; they are soft, since the row ends' tap cells stand
# inside them.
set weights_box [[$top findInst u_weights.u_macro] getBBox]
set weights_clear {4.0 1.5 1.5 1.5}
lassign $weights_clear clear_west clear_south clear_east clear_north
set wx1 [microns [$weights_box xMin]]
set wy1 [microns [$weights_box yMin]]
set wx2 [microns [$weights_box xMax]]
set wy2 [microns [$weights_box yMax]]
foreach strip [list \
    [list [expr {$wx1 - $clear_west}] [expr {$wy1 - $clear_south}] $wx1 [expr {$wy2 + $clear_north}]] \
    [list $wx2 [expr {$wy1 - $clear_south}] [expr {$wx2 + $clear_east}] [expr {$wy2 + $clear_north}]] \
    [list $wx1 [expr {$wy1 - $clear_south}] $wx2 $wy1] \
    [list $wx1 $wy2 $wx2 [expr {$wy2 + $clear_north}]]] {
  lassign $strip x1 y1 x2 y2
  [odb::dbBlockage_create $top [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] setSoft
}

# The weight memory's signal pins are 24 nm squares at its west edge, each 24 nm from the
# start of a supply pin on the same M4 track. A wire that reaches a pin by a via from M5
# lays its M4 enclosure over that gap: in top_9 such vias at the edge gave 17 shorts to
# VDD and VSS and most of the 82 router violations left at the macro. An obstruction on
# M5 over a strip along the pin edge leaves the router only M4 into the pins, as in top_8,
# where the wires left them on M4 and the route ended with 11 violations.
set pin_strip {0.3 0.6}
odb::dbObstruction_create $top [[$db getTech] findLayer M5] \
  [dbu [expr {$wx1 - [lindex $pin_strip 0]}]] [dbu $wy1] \
  [dbu [expr {$wx1 + [lindex $pin_strip 1]}]] [dbu $wy2]

# Every macro keeps a channel's clearance from the keep-out.
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[microns [$box xMax]] + $channel > $keepout_x1 && [microns [$box xMin]] - $channel < $keepout_x2 &&
      [microns [$box yMax]] + $channel > $keepout_y1 && [microns [$box yMin]] - $channel < $keepout_y2} {
    error "[$inst getName] lies within the keep-out's clearance"
  }
}

# Scan flops, swapped before the regions take their members
set swapped [swap_scan_flops scan_en]

# Unit regions: the hub, the estimate staging at the east end of the spine, the slope
# ingress and the slope wrappers in the slope slots, and each bank wrapper in its slot
proc unit_region {name box patterns} {
  set top [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $top $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  odb::dbGroup_create $region $name
  return [join_units $name $patterns]
}
set hub_members [unit_region hub $hub [dict get $unit_groups hub]]
set estimate_box [list [expr {$width - $margin - 60}] $spine_y1 [expr {$width - $margin}] $spine_y2]
set estimate_members [unit_region estimate $estimate_box [dict get $unit_groups estimate]]
# The slope units also take the spine's west end above their slots, since the slots alone
# left them too little room: they spilled into the margin beside the west macros, where
# their wires could leave only over the macros (run top_8).
set slope_box [list [slot_x 0] [lindex $row_y 0] [expr {[slot_x 0] + $slot_width}] $spine_y2]
set slope_members [unit_region slope $slope_box [dict get $unit_groups slope]]
set wrapper_members 0
foreach {unit box} $bank_regions {
  incr wrapper_members [unit_region $unit $box [list $unit.*]]
}
incr wrapper_members [join_members]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface
# The slope pins keep to the spine's stretch of the west edge, where the way east is open.
# Spread over the whole edge, their wires crowded the margin strip and the 12 um channel
# between the stacked slope macros.
set_io_pin_constraint -pin_names [get_ports slope_*] -region left:[expr {int($spine_y1)}]-[expr {int($spine_y2)}]
set_io_pin_constraint -pin_names [get_ports est_*] -region right:[expr {int($spine_y1)}]-[expr {int($spine_y2)}]
set south [get_ports {h* clk rst_n frame_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:*
# South pins keep clear of the M5 straps' pairs by 0.5 um: in top_8, pins beside a strap
# left the router three shorts with VSS at the edge.
lassign $m5_straps strap_width strap_spacing strap_pitch strap_offset
set excludes {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set x1 [expr {max(0.0, $x - $strap_width / 2 - 0.5)}]
  set x2 [expr {min($width, $x + $strap_width * 1.5 + $strap_spacing + 0.5)}]
  lappend excludes -exclude [format "bottom:%.3f-%.3f" $x1 $x2]
}
puts "south pin exclusions: [expr {[llength $excludes] / 2}]"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

save_stage $build floorplan

# Figures
set handle [open $reports/floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $width $height]
puts $handle [format "slot_um %.3f %.3f" $slot_width $slot_height]
puts $handle [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $handle [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $handle [format "keepout_side_um %.3f" $side]
puts $handle [format "rows_y_um %s" [lmap y $row_y { format %.3f $y }]]
puts $handle [format "spine_um %.3f %.3f" $spine_y1 $spine_y2]
puts $handle [format "hub_um %.3f %.3f %.3f %.3f" {*}$hub]
puts $handle [format "hub_reach_um %.1f" $hub_reach]
puts $handle [format "tile_centroid_um %.3f %.3f" $tile_centre_x $tile_centre_y]
puts $handle "region_members hub $hub_members estimate $estimate_members slope $slope_members wrappers $wrapper_members"
puts $handle "scan_flops $swapped"
close $handle
