# Two abutted inner-sumcheck units: the specification's limits

kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.874
uncertainty_ns = [0.008, 0.028]
optional = true

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
