# seaspray_tile settings, by stage of the flow

set block seaspray_tile
set build build/seaspray_tile
set reports $build/reports
file mkdir $reports
source flow/lib/common.tcl
# Threads stay fixed so that runs repeat exactly; LAYOUT_THREADS shares the machine.
set threads 8
if {[info exists ::env(LAYOUT_THREADS)]} { set threads $::env(LAYOUT_THREADS) }
set_thread_count $threads

# Inputs
set netlist build/synth/seaspray_tile/seaspray_tile.v
set sdc_func constraints/seaspray_tile.func.sdc
set sdc_shift constraints/seaspray_tile.shift.sdc

# Floorplan
# 428 rows (115.56 um) give the smallest top outline for the tile's area. A shorter
# tile widens the five slots, and a taller one pushes the keep-out's clearance up.
set rows 428
set utilization 0.58
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid straps on M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.5

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M3

# Routing
set min_layer M2
set max_layer M5
# The global router keeps every track. With a quarter held back, 10,000 gcell edges
# ran over the reduced capacity, and detailed routing closes without that reserve.
set layer_adjustment 0.0
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# Hold inside the tile reads a few ps worse in flat timing at the top, so the ECO
# starts below 5 ps of hold and pads to 10.
set eco_hold_floor 5
set eco_hold_margin 10
set eco_slew_margin 10

# Scan
set scan_chains 2

# Placement
set place_density 0.70

if {![info exists corners]} { set corners {slow fast} }
read_kit {}
read_corners $corners {}
