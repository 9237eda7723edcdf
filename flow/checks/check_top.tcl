# Top-level floorplan targets, sourced by check_layout.tcl with the layout loaded

# Outline
check aspect [expr {abs($die_width / $die_height - 1.25) < 0.005}] [format "%.3f" [expr {$die_width / $die_height}]]

# Keep-out: a square of 6% of the outline centred at a third of the width and height
set side [expr {sqrt(0.06 * $die_width * $die_height)}]
set keepout [list [expr {$die_width / 3 - $side / 2}] [expr {$die_height / 3 - $side / 2}] \
                  [expr {$die_width / 3 + $side / 2}] [expr {$die_height / 3 + $side / 2}]]
lassign $keepout kx1 ky1 kx2 ky2
proc overlaps {box} {
  global kx1 ky1 kx2 ky2
  expr {[microns [$box xMax]] > $kx1 && [microns [$box xMin]] < $kx2 && [microns [$box yMax]] > $ky1 && [microns [$box yMin]] < $ky2}
}
proc covers {box} {
  global kx1 ky1 kx2 ky2
  expr {[microns [$box xMin]] <= $kx1 + 0.001 && [microns [$box xMax]] >= $kx2 - 0.001 &&
        [microns [$box yMin]] <= $ky1 + 0.001 && [microns [$box yMax]] >= $ky2 - 0.001}
}

set inside {}
foreach inst [$top getInsts] {
  if {[overlaps [$inst getBBox]]} { lappend inside [$inst getName] }
}
check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside, first [lrange $inside 0 3]"

set blocked 0
foreach blockage [$top getBlockages] {
  if {[covers [$blockage getBBox]]} { set blocked 1 }
}
check keepout_placement_blockage $blocked "no placement blockage covers the keep-out"

set obstructed {}
foreach obstruction [$top getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box]} { lappend obstructed [[$box getTechLayer] getName] }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $obstructed} { lappend missing $layer }
}
check keepout_routing_blockage [expr {[llength $missing] == 0}] "no routing blockage on $missing"

set shapes {}
foreach net [$top getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [dict get $levels [$layer getName]] > 6} continue
      if {[overlaps $box]} { lappend shapes "[$net getName] [$layer getName]" }
    }
  }
}
check keepout_shapes [expr {[llength $shapes] == 0}] "[llength $shapes] M1 to M6 shapes inside, first [lrange $shapes 0 3]"

set rows_inside 0
foreach row [$top getRows] {
  if {[overlaps [$row getBBox]]} { incr rows_inside }
}
check keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows cross it"

# Slots: each bank west of its tile, mirrored to face it, both outside the keep-out
set faults {}
set centres {}
for {set band 0} {$band < 16} {incr band} {
  set name [format %02d $band]
  set tile [$top findInst u_tile_$name]
  set bank [$top findInst u_bank_$name.u_macro]
  if {$tile eq "NULL" || $bank eq "NULL"} { lappend faults "band $band has no tile or bank"; continue }
  set tile_box [$tile getBBox]
  set bank_box [$bank getBBox]
  if {[$bank getOrient] ni {MY R180}} { lappend faults "bank $name is [$bank getOrient]" }
  set gap [microns [expr {[$tile_box xMin] - [$bank_box xMax]}]]
  if {$gap < 0 || $gap > 20} { lappend faults "bank $name lies [format %.1f $gap] um from its tile" }
  if {[$bank_box yMin] < [$tile_box yMin] || [$bank_box yMax] > [$tile_box yMax]} { lappend faults "bank $name sticks out of its slot" }
  lappend centres [list [microns [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]] \
                        [microns [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]] $tile]
}
check slots [expr {[llength $faults] == 0}] [join [lrange $faults 0 3] "; "]

# Serpentine: neighbouring bands in neighbouring slots, and halo_n_ facing the previous band
set faults {}
set pitch_x [expr {[tcl::mathfunc::max {*}[lmap centre $centres { lindex $centre 0 }]] - [tcl::mathfunc::min {*}[lmap centre $centres { lindex $centre 0 }]]}]
for {set band 1} {$band < [llength $centres]} {incr band} {
  lassign [lindex $centres $band-1] x0 y0
  lassign [lindex $centres $band] x1 y1 tile
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  # One slot apart: along a row or a column, never both.
  if {$dx > 1 && $dy > 1} { lappend faults "bands [expr {$band - 1}] and $band are diagonal" }
  if {$dy > 1} {
    set halo [[$tile findITerm "halo_n_data\[0\]"] getBBox]
    set faces_south [expr {[microns [$halo yCenter]] < $y1}]
    if {$faces_south != ($y0 < $y1)} { lappend faults "band $band's halo_n_ faces away from band [expr {$band - 1}]" }
  }
}
check serpentine [expr {[llength $faults] == 0}] [join [lrange $faults 0 3] "; "]

# Channels between slot columns
set columns [lsort -real -unique [lmap centre $centres { format %.1f [lindex $centre 0] }]]
set widest 0.0
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach other [$top getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
    if {$gap > 0 && $gap < 40 && [string match u_bank_* [$other getName]]} { set widest [expr {max($widest, $gap)}] }
  }
}
check channels [expr {$widest <= 12.0 + 1e-3}] [format "widest channel %.3f um" $widest]

# Hub east of the keep-out
set weights [$top findInst u_weights.u_macro]
check hub [expr {$weights ne "NULL" && [microns [[$weights getBBox] xMin]] >= $kx2}] "the weight memory lies west of the keep-out's east edge"
