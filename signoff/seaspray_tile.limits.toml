# SEASPRAY-CGR tile partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 24,000 cells at four lanes
cells = 48000

[limits]
# the 3% static drop is shared: 1% in the tile, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
