# seaspray_top hold repair on the sign-off extraction's parasitics, on the routed layout
# The routed ECO repairs hold on the flow's own extraction, which reads the long clock
# stages faster than sign-off does (flow/seaspray_top/extract.tcl). This stage reads the
# port stage's layout with the parasitics that OpenROAD's extraction gives it, the one
# that sign-off runs, and pads the scan and data hops that fall under a small margin
# there. Only the nets that the repair touches are routed again.
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
load_stage $build ports
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers

# The rules hold one set of values, so each corner reads the same file.
set spef $build/ports_rcx.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Sign-off of top_24 read hold from 6.4 ps up at every endpoint but the failing one,
# with these parasitics. The repair aims at 5 ps, which leaves a little for the reroute
# of the nets it touches, and keeps 20 ps of setup in hand, as the routed ECO does. It
# pads only the endpoints under that margin: left to keep slack in hand at the others,
# the repair on top_24's layout put 850 buffers and 219 resized cells into 2,075 nets for
# its two endpoints under the margin.
set hold_margin 5
set hold_setup_guard 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc hold_summary {label} {
  set count 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin] {
    incr count
  }
  set text [format "%s: hold %.2f ps at fast, setup %.2f ps at slow, %d endpoints under the %s ps margin" \
    $label [worst_slack -min -corner fast] [worst_slack -max -corner slow] $count $::hold_margin]
  puts $text
  return $text
}
set before [hold_summary "before"]
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_before.txt

# Faults that the router's own check leaves out (check_wiring: loops and the like) are
# read from its list; their nets lose their wires and are routed again with the repair.
proc wiring_fault_nets {} {
  utl::redirectStringBegin
  set count [check_wiring -verbose]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  set nets {}
  foreach {- kind name} [regexp -all -line -inline {^(Loop|Open|Dead end|Ring|Joint)\S*\s+(\S+)\s} $output] {
    if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
  }
  if {$count > 0 && [llength $nets] == 0} { error "check_wiring counts $count faults, and none was read from its list" }
  return $nets
}
set fault_nets [wiring_fault_nets]
puts "nets with wiring faults: [llength $fault_nets] [join $fault_nets {, }]"

set misses [expr {[worst_slack -min -corner fast] < $hold_margin}]
set cells_before [llength [get_cells *]]
if {$misses || [llength $fault_nets]} {
  remove_fillers
  global_route -start_incremental
  if {$misses} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_guard -skip_cell_moves -hold_missed_only
    puts "repair buffers that changed group: [free_repair_buffers]"
    detailed_placement
    check_placement
  }
  set block [ord::get_db_block]
  foreach name $fault_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net '$name' of the wiring check is not in the design" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/hold_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
  filler_placement $fill_cells
  global_connect
  check_placement
}
set after [hold_summary "after, new nets estimated"]

save_stage $build hold

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/hold_check.rpt
set handle [open $reports/hold_area.txt w]
puts $handle $before
puts $handle $after
puts $handle "cells_added [expr {[llength [get_cells *]] - $cells_before}]"
puts $handle "wiring_fault_nets_rerouted [llength $fault_nets]"
puts $handle [format "router_violations %d" [router_violations $reports/hold_check.rpt]]
puts $handle [format "wiring_faults %d" [check_wiring]]
close $handle
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/hold_after.txt
