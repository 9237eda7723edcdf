# seaspray_tile, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass of the synchronizers is off, so resets come through their registers.
set_case_analysis 0 [get_ports test_mode]

source constraints/seaspray_tile.ports.sdc
