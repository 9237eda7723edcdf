# seaspray_top placement: scan stitching by location, then timing-driven placement
source flow/seaspray_top/setup.tcl
source flow/lib/scan.tcl
source flow/seaspray_top/chains.tcl
source flow/seaspray_top/broadcast.tcl
load_stage $build pdn
read_constraints $sdc_func
set_layout_rules
join_all_units
join_members

# Estimate copies
# Each band's estimate copy holds a point on the spine's middle line, midway along the
# way from its bank wrapper to the estimate staging, so that both of its cycles get half
# of the way. A point on a macro moves east until it is clear.
set top [ord::get_db_block]
set staging [lindex [[$top findRegion estimate] getBoundaries] 0]
set staging_x [microns_of [$staging xCenter]]
set spine_y [microns_of [$staging yCenter]]
set macro_boxes [lmap inst [$top getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
set copies [band_flops est_x]
set width [expr {[llength $copies] / 16}]
set estimate_copies {}
for {set band 0} {$band < 16} {incr band} {
  set wrapper [lindex [[$top findRegion [format u_bank_%02d $band]] getBoundaries] 0]
  set x [microns_of [$wrapper xCenter]]
  set rise [expr {abs($spine_y - [microns_of [$wrapper yCenter]])}]
  set point_x [expr {$x + max(0.0, ($staging_x - $x - $rise) / 2)}]
  while {[lsearch -exact [lmap box $macro_boxes { expr {[$box xMin] <= round($point_x * 1000) && round($point_x * 1000) <= [$box xMax] && [$box yMin] <= round($spine_y * 1000) && round($spine_y * 1000) <= [$box yMax]} }] 1] >= 0} {
    set point_x [expr {$point_x + 5.0}]
  }
  foreach inst [lrange $copies [expr {$band * $width}] [expr {($band + 1) * $width - 1}]] {
    $inst setLocation [expr {round($point_x * 1000)}] [expr {round($spine_y * 1000)}]
    $inst setPlacementStatus FIRM
    lappend estimate_copies $inst
  }
  puts [format "estimate copy of band %d at %.1f %.1f um" $band $point_x $spine_y]
}

# First placement, for the flops' places
global_placement -density $place_density

# Scan chains
# The RTL hangs the tiles' own chains on the clk ports, and the top's clk flops follow the
# last tile chain of each port up to its scan_out, so that the chains come out near equal;
# hclk flops get a chain of their own. Bands of 40 rows give chains that sweep the die.
set tile_chain_lengths [read_chain_lengths $tile_chain_file]
set heads [dict create]
foreach chain $clk_chains {
  lassign [rtl_chain_head "scan_in\[$chain\]" $tile_chain_lengths] output flops
  if {$output eq ""} continue
  dict set heads $chain [list $output $flops]
}
set tile_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "seaspray_tile"} { incr tile_count }
}
set tile_flops [expr {$tile_count * [tcl::mathop::+ {*}$tile_chain_lengths]}]
set head_flops [tcl::mathop::+ 0 {*}[lmap {chain head} $heads { lindex $head 1 }]]
if {$head_flops != $tile_flops} {
  error "the RTL's scan ports reach $head_flops of the tiles' $tile_flops chain flops"
}
puts "chains after the tiles' chains: [stitch_after_heads [scan_elements clk {}] $clk_chains [expr {40 * 270}] $heads]"
puts "hclk chains: [stitch_after_heads [scan_elements hclk {}] $hclk_chains [expr {40 * 270}] {}]"

# Broadcast trees
# Stall, the weight and tap broadcast and the rhs_ bus leave one register each at the hub
# and reach all sixteen tiles. Their trees are planned from the floorplan, kept out of
# repair, and routed on the upper layers.
set plan [broadcast_plan $channel]
set tree_nets {}
set tree_buffers {}
set tree_points {}
set trees {}
dict for {port source} [broadcast_sources $broadcast_ports] {
  lassign $source net pins
  set masters [expr {$port eq "stall" ? $stall_masters : $broadcast_masters}]
  lappend trees [list [string map {[ _ ] {}} $port] [unbuffered_source $net] [tile_sinks $pins $plan] $masters]
  # The stall's loads in the bank wrappers get a tree of their own from the same
  # register, so that they load none of the tiles' junctions.
  if {$port eq "stall"} {
    set sinks [wrapper_leaves stall [launching_cell $net] $plan $masters [expr {round($wrapper_margin * 1000)}]]
    lappend trees [list stall_banks [unbuffered_source $net] $sinks $masters]
  }
}

# The trees take their offsets in the order of the ports, so that the first lie nearest
# the channels' middle.
set roots [dict create]
set index 0
foreach tree $trees {
  lassign $tree label source sinks masters
  set offset [expr {$broadcast_band * ($index + 0.5) / [llength $trees]}]
  set root [build_broadcast_tree $label $source $sinks $plan $masters $broadcast_hop $offset]
  dict lappend roots [$source getName] $label $root
  incr index
}
set source_nets {}
set source_inverters {}
dict for {name labelled_roots} $roots {
  set net [[ord::get_db_block] findNet $name]
  remove_idle_buffers $net
  set label [lindex $labelled_roots 0]
  set masters [expr {$label eq "stall" ? $stall_masters : $broadcast_masters}]
  lassign [isolate_tree_source $label [dict values $labelled_roots] [dict get $masters local] [dict get $masters inverter]] nets inverters
  lappend source_nets {*}$nets
  lappend source_inverters {*}$inverters
}
set tree_net_names [lmap net $tree_nets { $net getName }]
set_dont_touch [get_nets [concat $tree_net_names [lmap net $source_nets { $net getName }]]]
set_dont_touch [get_cells -quiet [lmap inst $source_inverters { $inst getName }]]
layout_hook route_layers $broadcast_layers $tree_net_names
puts "broadcast trees: [llength $tree_nets] nets, [llength $tree_buffers] buffers"
# The trees' buffers are made after the power grid's global connection, so their supply
# pins are joined here.
global_connect

# The buffers hold their points while the rest is placed around them, and the repairs
# keep their sizes. They take legal sites with the rest at the detailed placement.
foreach inst $tree_buffers { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells [lmap inst $tree_buffers { $inst getName }]]

# Port buffers
# Sign-off wants a buffer between each switching input and its logic. They go in before
# the timing-driven placement, so that the placer puts them with their loads and the
# repairs that follow keep them. (In a trial that added them after this placement, the
# final layout ended 1.8 ps short with three router violations.)
buffer_ports -inputs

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
join_members
puts "repair buffers that changed group: [free_repair_buffers]"
foreach inst [concat $tree_buffers $estimate_copies] { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $tree_buffers { $inst setPlacementStatus FIRM }
improve_placement
check_placement
check_supplies
check_constraints
tree_displacement $reports/place_tree.txt

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end >> $reports/place_setup.txt
report_design_area > $reports/place_area.txt
report_timing_summary $reports/place_area.txt

# Broadcast paths at every tile and bank wrapper
report_broadcast $reports/place_broadcast.txt slow

# The stall's trees route in wires of twice the width and spacing, which halves their
# resistance. The rule is given after the reports, because the router's estimate from
# placement counts a rule only in the session that created it. Placement figures are
# therefore without it, and global routing shows its gain.
create_ndr -name stall_wide -width [list [string map {- :} $broadcast_layers] *2] -spacing [list [string map {- :} $broadcast_layers] *2]
foreach name $tree_net_names {
  if {[string match stall_* $name]} { assign_ndr -ndr stall_wide -net $name }
}

save_stage $build place
