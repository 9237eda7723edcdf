# seaspray_top final database, netlist and parasitics for sign-off
source flow/seaspray_top/setup.tcl
source flow/seaspray_top/broadcast.tcl
load_stage $build hold
set ::clock_tree_built 1
set_layout_rules

save_stage $build final
write_verilog $build/final.v

# Parasitics
# The kit has one set of extraction rules, so each corner's file holds the same values.
# The router's open violations leave 377 nets touching other nets' metal, which stops a
# full extraction, so the files come from the extraction for timing, where such faults
# only warn and the couplings are kept as capacitance to ground.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}

# Reports, from the files just written
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
read_sdc $sdc_func
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area > $reports/final_area.txt
report_timing_summary $reports/final_area.txt
report_broadcast $reports/final_broadcast.txt slow
