rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_128x64.sv
rtl/seaspray_pkg.sv
rtl/seaspray_ahb_slave.sv
rtl/seaspray_bank_bridge.sv
rtl/seaspray_bank_ram.sv
rtl/seaspray_broadcast.sv
rtl/seaspray_clock_gate.sv
rtl/seaspray_control.sv
rtl/seaspray_divider.sv
rtl/seaspray_estimate_out.sv
rtl/seaspray_handshake_request.sv
rtl/seaspray_handshake_response.sv
rtl/seaspray_reduce.sv
rtl/seaspray_reset_bypass.sv
rtl/seaspray_reset_pipeline.sv
rtl/seaspray_reset_sync.sv
rtl/seaspray_sequencer.sv
rtl/seaspray_slope_ingress.sv
rtl/seaspray_slope_ram.sv
rtl/seaspray_slope_reader.sv
rtl/seaspray_step.sv
rtl/seaspray_sync.sv
rtl/seaspray_tile.sv
rtl/seaspray_tile_lane.sv
rtl/seaspray_tile_multiplier.sv
rtl/seaspray_tile_rhs.sv
rtl/seaspray_tile_round.sv
rtl/seaspray_tile_update.sv
rtl/seaspray_tile_window.sv
rtl/seaspray_top.sv
rtl/seaspray_weight_ram.sv
tb/models/ao22_cell.sv
tb/models/inv_cell.sv
tb/seaspray_tb.sv
