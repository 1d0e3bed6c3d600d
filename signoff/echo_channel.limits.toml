# Channel partition of the echo engine, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# Ceiling for the size check: twice the estimate of 16,000 placed cells
cells = 32000

[limits]
# Half of the 3% static drop allowed for each rail, since the top's drop adds to this one
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift runs at 25 MHz on the functional clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Functional and memory BIST modes run at the ADC word rate of 137.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]
