# seaspray_tile final database, netlist and parasitics for sign-off and the top
set corners {slow typical fast}
source flow/seaspray_tile/setup.tcl
load_stage $build eco
set ::clock_tree_built 1
set_layout_rules

save_stage $build final
write_verilog $build/final.v

# Parasitics
# The kit has one set of extraction rules, so each corner's file holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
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
report_clock_skew > $reports/final_skew.txt
set handle [open $reports/final_latency.txt w]
foreach corner $corners {
  puts $handle [format "clock_latency_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $handle
report_design_area > $reports/final_area.txt
report_timing_summary $reports/final_area.txt
