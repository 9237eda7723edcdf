# seaspray_tile derates, drivers, loads and port budgets, shared by both modes

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views of the hardened tile are written without a driving cell, because the
# clock port's driver would otherwise be counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hub broadcast, step sizes, stall, reset and the slope bus
# Launched from hub registers up to 650 um away: clock to output (50 ps), about 250 ps
# of repeated wire and the repeaters' own delay.
set hub_inputs [get_ports {tap_* stall step_* rst_n rhs_*} -filter "direction == input"]
set_input_delay {*}$outside -max 350 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs

# Own bank, read through the wrapper's hold multiplexer
# The macro's access time is 218 ps, 240 ps with its 10% derate.
set bank_inputs [get_ports bank_rd_* -filter "direction == input"]
set_input_delay {*}$outside -max 300 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set bank_outputs [get_ports bank_wr_* -filter "direction == output"]
set_output_delay {*}$outside -max 150 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Halo rows between neighbour tiles
# The sender keeps 400 ps and the receiver 600 ps of the cycle, with the wire
# between them (at most one slot, about 150 um) in the receiver's share.
set halo_inputs [get_ports {halo_n_* halo_s_*} -filter "direction == input"]
set_input_delay {*}$outside -max 400 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set halo_outputs [get_ports halo_out_* -filter "direction == output"]
set_output_delay {*}$outside -max 600 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs

# Partial dot products to the step unit at the hub, over the same distance
set dot_outputs [get_ports dot_* -filter "direction == output"]
set_output_delay {*}$outside -max 350 $dot_outputs
set_output_delay {*}$outside -min 0 $dot_outputs

# Scan chains, stitched to top registers
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
