# seaspray_tile, scan shift at 100 MHz (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/seaspray_tile.ports.sdc
