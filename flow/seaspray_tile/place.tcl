# seaspray_tile placement: scan stitching by location, then timing-driven placement
source flow/seaspray_tile/setup.tcl
source flow/lib/scan.tcl
load_stage $build pdn
read_constraints $sdc_func
set_layout_rules

# First placement, for the flops' places
global_placement -density $place_density

# Scan chains
# Bands of 10 rows give chains that run back and forth across the tile.
set elements [scan_elements clk {}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
# The top weighs each of the tile's chains by its length when it cuts its own.
write_chain_lengths [stitch_chains $elements $chains [expr {10 * 270}]] $build/scan_chains.txt

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between each switching input and its logic, and the repairs
# that follow keep the buffers that this command puts in.
buffer_ports -inputs

# Repair
# scan_en and test_mode are held by case analysis in both modes, and repair leaves such
# nets unbuffered, so the case analysis is lifted while repair builds their trees. The
# clock gates' test enable (test_mode or scan_en) runs across the tile to all five gates.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
# Spare slack goes back to leakage: SLVT cells off the late paths return to LVT, which
# keeps the SLVT share under its 28% bound.
repair_timing -recover_power 100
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
