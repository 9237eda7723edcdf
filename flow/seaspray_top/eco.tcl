# seaspray_top timing ECO on the routed layout: setup, hold and limit misses on extracted wires
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
source flow/seaspray_top/routing.tcl
load_stage $build route
set ::clock_tree_built 1
read_sdc $sdc_func
set_layout_rules
keep_tree_layers

# Misses on extracted parasitics, with the SDC read again for the port budgets
# Limits are counted with the test ports free, since the timer skips the nets that case
# analysis holds, and sign-off does not.
set test_ports {scan_en test_mode}
proc limit_violations {} {
  global test_ports
  unset_case_analysis [get_ports $test_ports]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 [get_ports $test_ports]
  return $count
}
set eco_hold_floor 0
proc extracted_misses {} {
  global platform sdc_func eco_hold_floor
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $sdc_func
  dict create \
    setup [expr {[worst_slack -max -corner slow] < 0}] \
    hold [expr {[worst_slack -min -corner fast] < $eco_hold_floor}] \
    limits [limit_violations]
}
set misses [extracted_misses]
file delete $reports/eco_before.txt
report_timing_summary $reports/eco_before.txt
set handle [open $reports/eco_before.txt a]
puts $handle "limit_violations [dict get $misses limits]"
close $handle

# Repair of setup and hold, only where they miss
# Cells are resized and buffered in place, then the router redoes the nets they touched.
# The planned trees stay as they are, since their cells and nets are dont_touch.
# Limit misses are reported and not repaired here: on this routed top repair_design
# buffered 9,123 nets for 48 limit misses, and the router's violations went from 3,030
# to 6,156.
set eco_hold_margin 10
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set repaired 0
if {[dict get $misses setup] || [dict get $misses hold]} {
  set repaired 1
  remove_fillers
  global_route -start_incremental
  if {[dict get $misses setup]} { repair_timing -setup }
  if {[dict get $misses hold]} { repair_timing -hold -hold_margin $eco_hold_margin }
  puts "repair buffers freed from the unit groups: [free_repair_buffers]"
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[layout_hook detailed_route]
  filler_placement $fill_cells
  global_connect
  check_placement
}

save_stage $build eco

# Reports
detailed_route -check_only -verbose 0 -output_drc $reports/eco_check.rpt
set handle [open $reports/eco_area.txt w]
puts $handle "repaired $repaired"
puts $handle [format "router_violations %d" [router_violations $reports/eco_check.rpt]]
puts $handle [format "wiring_faults %d" [check_wiring]]
close $handle
extracted_misses
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/eco_hold.txt
report_timing_summary $reports/eco_area.txt
set handle [open $reports/eco_area.txt a]
puts $handle "limit_violations [limit_violations]"
close $handle
unset_case_analysis [get_ports $test_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
set_case_analysis 0 [get_ports $test_ports]
report_broadcast $reports/eco_broadcast.txt slow
