# seaspray_top placement: scan stitching by location, then timing-driven placement
source flow/seaspray_top/setup.tcl
source flow/lib/scan.tcl
load_stage $build pdn
read_constraints $sdc_func
set_layout_rules
join_all_units


# First placement, for the flops' places
global_placement -density $place_density

# Scan chains
# The tiles' own chains join the clk chains as elements weighted by their length, and
# hclk flops get a chain of their own. Bands of 40 rows give chains that sweep the die.
set tile_chain_lengths [read_chain_lengths $tile_chain_file]
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "seaspray_tile"} { lappend tiles $inst $tile_chain_lengths }
}
stitch_chains [scan_elements clk $tiles] $clk_chains [expr {40 * 270}]
stitch_chains [scan_elements hclk {}] $hclk_chains [expr {40 * 270}]

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Repair
# The fanout bound makes repair build trees for stall and the bank address, which reach
# some 4,000 pins across the die, where timing repair alone strings long buffer chains.
set_max_fanout 24 [current_design]

# scan_en is held by case analysis in both modes, and repair leaves such a net unbuffered,
# so the case analysis is lifted while repair builds its tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

layout_hook repair
repair_timing -setup
# Spare slack goes back to leakage: SLVT cells off the late paths return to LVT, which
# keeps the SLVT share under its 28% bound.
repair_timing -recover_power 100
# The cross-die nets take tens of thousands of repeaters, and repair makes many of them
# SLVT. Those with the most slack go back to LVT, so SLVT stays under 28% of the cells.
estimate_parasitics -placement
puts "SLVT cells returned to LVT: [cap_slvt_share 0.27]"
join_all_units
detailed_placement
improve_placement
check_placement
check_supplies
check_constraints

save_stage $build place

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end >> $reports/place_setup.txt
report_design_area > $reports/place_area.txt
report_timing_summary $reports/place_area.txt

# Stall and weight broadcast at every tile, with the distance from the hub register
set handle [open $reports/place_broadcast.txt w]
puts $handle "tile path startpoint slack_ps distance_um"
foreach tile [lsort [lmap {inst lengths} $tiles { $inst getName }]] {
  foreach {path ports} {stall stall weight {tap_weight* tap_source* tap_control*}} {
    set ends [find_timing_paths -to [get_pins [lmap port $ports { string cat $tile/ $port }]] \
      -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set start [sta::sta_to_db_pin [get_property $end startpoint]]
      set finish [sta::sta_to_db_pin [get_property $end endpoint]]
      set distance [expr {(abs([[$start getBBox] xCenter] - [[$finish getBBox] xCenter]) +
                           abs([[$start getBBox] yCenter] - [[$finish getBBox] yCenter])) / 1000.0}]
      puts $handle [format "%s %s %s %.1f %.1f" $tile $path [get_full_name [get_property $end startpoint]] [get_property $end slack] $distance]
    }
  }
}
close $handle
