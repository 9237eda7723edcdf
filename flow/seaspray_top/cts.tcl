# seaspray_top clock trees for clk and hclk, then repair against the propagated clocks
source flow/seaspray_top/setup.tcl
load_stage $build place
read_sdc $sdc_func
set_layout_rules
set top [ord::get_db_block]

# The SRAMs' clock pins come off the tree for now. On one macro tree with the tiles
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

# Trees
# The tiles' models carry their own insertion delay, which the tree balances the top's
# registers against. The tool hook bounds the skew.
clock_tree_synthesis {*}[layout_hook tree] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# Each SRAM clock pin joins the nearest leaf of the register tree of its own clock.
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [clock_source $driver] ne $root} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops > 0} { lappend leaves [list $net [[$driver getInst] getBBox]] }
  }
  return $leaves
}
source flow/lib/scan.tcl
set leaves [dict create clk [leaf_nets clk] hclk [leaf_nets hclk]]
foreach {iterm old_net} $sram_clocks {
  set root [expr {[[$iterm getMTerm] getName] eq "wclk" ? "hclk" : "clk"}]
  set box [[$iterm getInst] getBBox]
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net driver_box
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  $iterm connect [lindex $best 1]
}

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
