rtl/seaspray_pkg.sv
rtl/seaspray_clock_gate.sv
rtl/seaspray_tile.sv
rtl/seaspray_tile_lane.sv
rtl/seaspray_tile_multiplier.sv
rtl/seaspray_tile_rhs.sv
rtl/seaspray_tile_round.sv
rtl/seaspray_tile_update.sv
rtl/seaspray_tile_window.sv
tb/seaspray_tile_tb.sv
