# SEASPRAY-CGR tile partition, as implemented
include = "signoff/seaspray_tile.limits.toml"
design = "designs/seaspray_tile.json"
# The workload on the final netlist gave no verdict within the default 40 minutes while
# the top's flow and sign-off ran beside it, so every time-out is doubled.
patience = 2

[files]
synth = "build/synth/seaspray_tile/seaspray_tile.v"
def = "build/seaspray_tile/final.def"
gds = "build/seaspray_tile/final.gds"

# Port budgets of the tile inside the array (the floorplan document derives them)
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# hub broadcast, step sizes, stall, reset and slope bus, from up to 650 um away
[[timing.port]]
name = ["tap_*", "stall", "step_*", "rst_n", "rhs_*"]
input_ns = [0.0, 0.35]

# own bank, read through the wrapper's hold multiplexer
[[timing.port]]
name = ["bank_rd_*"]
input_ns = [0.0, 0.3]

# halo rows from the neighbours
[[timing.port]]
name = ["halo_n_*", "halo_s_*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["halo_out_*"]
output_ns = [0.0, 0.6]

# partial sums to the hub
[[timing.port]]
name = ["dot_*"]
output_ns = [0.0, 0.35]

# scan chains through top registers
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.25]

[[mode]]
name = "func"
sdc = ["constraints/seaspray_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seaspray_tile.shift.sdc"]

# Scan flops and their chains are made by the layout flow after the floorplan.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFHx1 after the floorplan and stitched by location after global placement"

# The tile's own bench watches dot_sum, which the top's bench cannot see from the ports.
[[extra_bench]]
top = "seaspray_tile_tb"
files = ["tb/seaspray_tile_tb.sv"]
plusargs = ["+test=partial_sums"]

# The testbench is the top's, so the top's SRAMs need their models at this level too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
