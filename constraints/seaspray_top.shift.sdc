# seaspray_top, scan shift at 100 MHz on both clocks (times in ps, loads in fF)

# Compute clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/seaspray_top.ports.sdc
