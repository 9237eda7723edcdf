# seaspray_top derates, exceptions, drivers, loads and port budgets, shared by both modes

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single, typical view, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing is a request and acknowledge handshake
# whose data are held stable until the far side has synchronized the request, so only
# the spread between the bits matters. We bound it to one clk period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the two asynchronous clocks has no meaning, the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same for the return direction of each handshake.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Drivers and loads
# The top's timing views are written without a driving cell, because the clock
# ports' driver would otherwise be counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Asynchronous resets
# hresetn is asserted asynchronously, as AHB-Lite allows. It and rst_n each enter only
# a two-register synchronizer (or, in test mode, the reset distribution directly), so
# they get a bound of one clk period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Hold on the asynchronous resets is meaningless for the same reason.
set_false_path -hold -from [get_ports {rst_n hresetn}]

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_hclk [at_mean_arrival hclk]

# Slope stream, west edge
set_input_delay {*}$outside_clk -max 400 [get_ports {slope_valid slope_data* slope_last}]
set_input_delay {*}$outside_clk -min 0 [get_ports {slope_valid slope_data* slope_last}]
set_output_delay {*}$outside_clk -max 400 [get_ports slope_ready]
set_output_delay {*}$outside_clk -min 0 [get_ports slope_ready]

# Estimate stream, east edge
set_input_delay {*}$outside_clk -max 500 [get_ports est_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports est_ready]
set_output_delay {*}$outside_clk -max 500 [get_ports {est_valid est_data* est_last}]
set_output_delay {*}$outside_clk -min 0 [get_ports {est_valid est_data* est_last}]

# Frame control, south edge
set_input_delay {*}$outside_clk -max 450 [get_ports frame_start]
set_input_delay {*}$outside_clk -min 0 [get_ports frame_start]
set_output_delay {*}$outside_clk -max 450 [get_ports frame_done]
set_output_delay {*}$outside_clk -min 0 [get_ports frame_done]

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$outside_hclk -max 1800 $ahb_inputs
set_input_delay {*}$outside_hclk -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$outside_hclk -max 1800 $ahb_outputs
set_output_delay {*}$outside_hclk -min 0 $ahb_outputs

# Scan chains, 0 to 14 on clk and 15 on hclk
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_clk "scan_in\[$chain\]"
  lappend scan_out_clk "scan_out\[$chain\]"
}
set_input_delay {*}$outside_clk -max 400 [get_ports $scan_in_clk]
set_input_delay {*}$outside_clk -min 0 [get_ports $scan_in_clk]
set_output_delay {*}$outside_clk -max 400 [get_ports $scan_out_clk]
set_output_delay {*}$outside_clk -min 0 [get_ports $scan_out_clk]
set_input_delay {*}$outside_hclk -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$outside_hclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside_hclk -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_hclk -min 0 [get_ports {scan_out[15]}]
