# seaspray_top, functional mode (times in ps, loads in fF)

# Compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass of the synchronizers is off, so resets come through their registers.
set_case_analysis 0 [get_ports test_mode]

source constraints/seaspray_top.ports.sdc

# scan_en holds every flop's SE pin low here, so no functional path ends at a scan
# input. The library's SI checks carry no condition on SE, and the chain's hops between
# tiles and across the spine would otherwise be timed as one-cycle paths. Hold stays.
# The layout check's scan_enable item proves that every SE pin and every tile's scan_en
# follow the port without inversion, which this exception rests on.
set_false_path -setup -to [get_pins */SI]
# For the same reason the chains' joins into the tiles and the scan outputs carry only
# shift data; the tiles' own scan inputs end on their flops' SI pins.
set_false_path -setup -to [get_pins u_tile_*/scan_in*]
# The scan outputs are read only while shifting, which the shift mode times.
set_false_path -setup -to [get_ports scan_out*]
