# SEASPRAY-CGR top level, as implemented
include = ["signoff/seaspray_top.limits.toml", "signoff/seaspray_top.bumps.toml"]
design = "design.json"
# 37 macros and about 400,000 cells in the flat timing
patience = 3

[files]
synth = "build/synth/seaspray_top/seaspray_top.v"
def = "build/seaspray_top/final.def"
gds = "build/seaspray_top/final.gds"

# Ports that the locked budgets leave out, and the shift mode, which uses the same
# budgets as the functional one
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["slope_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["est_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["frame_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/seaspray_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seaspray_top.shift.sdc"]

# The kit's fakeram model ORs writes into the old word and the fakeregfile model has
# the wrong ports, so the SRAMs use the project's own models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "seaspray_tile"
lef = "build/seaspray_tile/views/seaspray_tile.lef"
gds = "build/seaspray_tile/final.gds"
lib = { slow = "build/seaspray_tile/views/seaspray_tile_slow.lib", typical = "build/seaspray_tile/views/seaspray_tile_typical.lib", fast = "build/seaspray_tile/views/seaspray_tile_fast.lib" }

# Scan flops and the top's sixteen chains, which take in the tiles' own, are made by the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFHx1 after the floorplan and stitched by location after global placement"

# The interface decodes haddr[16:0] and ignores the rest, takes every burst as single
# transfers and ignores protection and lock; htrans[1] alone tells a transfer from IDLE
# and BUSY.
[[allow]]
what = "unread_input"
names = ["haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "doc/interface.rst, AHB-Lite: only haddr[16:0] is decoded, hburst, hprot and hmastlock are ignored, and htrans[1] marks a transfer"

# The tile is its own sign-off level, and its mutants are drawn and proved there
# (signoff/seaspray_tile.toml), so the top's draw covers the top's own logic.
[[mutants.keep]]
module = "seaspray_tile"
reason = "hardened level with its own mutant draw; proving the top with sixteen flattened tiles took over 40 GB"

# Crossings between clk and hclk, and the two reset ports
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.grant_request", "u_ahb.u_channel.request", "u_control.compute_ready", "u_control.u_channel.acknowledge"]
reason = "levels of the four-phase access handshake, the write grant and the compute side's ready flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_channel.command"]
to = ["u_control.u_channel.start_command"]
reason = "the command word is held from before the request rises until the acknowledge returns, and is taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_channel.response"]
to = ["u_ahb.u_channel.response"]
reason = "the response word is held from before the acknowledge rises until the request falls, and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.first"]
reason = "the compute reset enters its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.first"]
reason = "the fabric reset is asserted asynchronously, as AHB-Lite allows, and enters only its own synchronizer"

# Hand-off views, built by make views-top from the final layout and committed by make handoff-top
[[rebuilt]]
committed = "views/seaspray_top.lef"
built = "build/seaspray_top/views/seaspray_top.lef"

[[rebuilt]]
committed = "views/seaspray_top_slow.lib"
built = "build/seaspray_top/views/seaspray_top_slow.lib"

[[rebuilt]]
committed = "views/seaspray_top_typical.lib"
built = "build/seaspray_top/views/seaspray_top_typical.lib"

[[rebuilt]]
committed = "views/seaspray_top_fast.lib"
built = "build/seaspray_top/views/seaspray_top_fast.lib"

[[rebuilt]]
committed = "views/seaspray_top.sdc"
built = "build/seaspray_top/views/seaspray_top.sdc"
