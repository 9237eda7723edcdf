# seaspray_top clock trees: the planned clk tree, whose register groups the tree builder
# fills in, the tree builder's hclk tree, then repair against the propagated clocks
source flow/seaspray_top/setup.tcl
source flow/lib/scan.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/clock.tcl
load_stage $build place
read_sdc $sdc_func
set_layout_rules
set top [ord::get_db_block]

# The SRAMs' clock pins come off the clocks for now. On one macro tree with the tiles
# they would be clocked far ahead of the registers; they go onto the register tree below.
set sram_clocks {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master] && ![string match fakeregfile* $master]} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Planned clk tree
set plan [broadcast_plan $channel]
set clock_buffers {}
set clock_nets {}
set register_roots [build_clock_tree clk $plan $clock_masters $clock_hop $clock_offset $clock_cluster]
set planned_nets [lmap net $clock_nets { if {$net in $register_roots} continue; $net getName }]
set_dont_touch [get_nets $planned_nets]
set_dont_touch [get_cells [lmap inst $clock_buffers { $inst getName }]]
layout_hook route_layers $clock_layers $planned_nets
detailed_placement

# Register trees below the register roots, and the hclk tree. The tool hook bounds the
# skew, and the slew limit at the clock pins is held with some margin below sign-off's.
set_max_transition -clock_path $clock_slew [all_clocks]
set hclk_net [[$top findBTerm hclk] getNet]
clock_tree_synthesis {*}[layout_hook tree] -clk_nets [concat [lmap net $register_roots { $net getName }] [$hclk_net getName]] \
  -buf_list $clock_tree_buffers -root_buf [lindex $clock_tree_buffers end]
set_propagated_clock [all_clocks]

# The SRAMs of clk onto buffers of their own, and the one of hclk onto a buffer of its
# own beside the driver of the nearest leaf of the hclk tree, which keeps that leaf short
set clk_srams {}
foreach {iterm old_net} $sram_clocks {
  if {[[$iterm getMTerm] getName] ne "wclk"} {
    lappend clk_srams $iterm
    continue
  }
  set box [[$iterm getInst] getBBox]
  set best ""
  foreach net [$top getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_source $driver] ne "hclk"} continue
    set flops 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops == 0} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set box [[[lindex $best 1] getFirstOutput] getBBox]
  $iterm connect [clock_buffer hclk_sram_[string map {. _} [[$iterm getInst] getName]] \
    [dict get $clock_masters drop] [microns_of [$box xCenter]] [microns_of [$box yCenter]] [lindex $best 1]]
}
hang_srams $clk_srams [dict get $clock_masters drop]
set_dont_touch [get_cells {clock_sram_* clock_hclk_sram_*}]

# Pads to one arrival at the tiles' registers, the top's registers and the SRAMs
balance_clock $clock_pad $tile_views/seaspray_tile_slow.lib $clock_tolerance 40
detailed_placement

# Port budgets now count from the trees' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin 10
estimate_parasitics -placement
puts "SLVT cells returned to LVT: [cap_slvt_share 0.27]"
join_all_units
join_members
puts "repair buffers that changed group: [free_repair_buffers]"
detailed_placement
check_placement

save_stage $build cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
report_timing_summary $reports/cts_area.txt
report_broadcast $reports/cts_broadcast.txt slow
