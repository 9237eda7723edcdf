# Skew of clk across the compute domain of seaspray_top, through the tiles: every register
# and SRAM clock pin at the top, and the registers inside each tile, which clock the tile's
# own insertion delay after its clock pin. STAGE names the layout (cts by default) and
# CORNER the corner (slow by default). The check fails above the limit or when a sink
# cannot be timed.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/seaspray_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set limit 100.0
load_stage $build $stage
read_sdc $sdc_func
set_layout_rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tile's own insertion delay, from its timing view of the corner
source flow/seaspray_top/clock.tcl
set view $tile_views/seaspray_tile_$corners.lib

# Arrival midway between early and late, slow corner
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($late + $early) / 2}
}

proc is_block {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }

set groups [dict create]
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_block $cell]} continue
  dict lappend groups registers [list [get_full_name $cell] [arrival $pin]]
}
# The tiles and the SRAMs are macros, found by their clock pins on clk.
foreach cell [get_cells *] {
  if {![is_block $cell]} continue
  foreach pin [get_pins -quiet [list [get_full_name $cell]/clk [get_full_name $cell]/rclk]] {
    if {[lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} continue
    if {[get_property $cell ref_name] eq $tile_master} {
      set insertion [tile_insertion $view [get_property $pin slew_max_rise]]
      dict lappend groups tiles [list [get_full_name $cell] [expr {[arrival $pin] + $insertion}]]
    } else {
      dict lappend groups srams [list [get_full_name $cell] [arrival $pin]]
    }
  }
}
foreach group {tiles srams registers} {
  if {![dict exists $groups $group]} { error "no $group on clk" }
}

set handle [open $reports/${stage}_clock_skew[expr {$corners eq "slow" ? "" : "_$corners"}].txt w]
puts $handle "group sinks min_ps mean_ps max_ps earliest latest"
set all {}
foreach group {tiles srams registers} {
  set sinks [lsort -real -index 1 [dict get $groups $group]]
  set times [lmap sink $sinks { lindex $sink 1 }]
  lappend all {*}$sinks
  puts $handle [format "%s %d %.1f %.1f %.1f %s %s" $group [llength $sinks] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] [lindex $sinks 0 0] [lindex $sinks end 0]]
}
set all [lsort -real -index 1 $all]
set skew [expr {[lindex $all end 1] - [lindex $all 0 1]}]
puts $handle [format "tile_insertion_ps %.1f" $insertion]
puts $handle [format "skew_ps %.1f limit_ps %.1f %s" $skew $limit [expr {$skew <= $limit ? "PASS" : "FAIL"}]]
close $handle
puts [format "clk skew across the compute domain: %.1f ps (limit %.1f)" $skew $limit]
if {$skew > $limit} { error "clk skew $skew ps over the limit of $limit ps" }
