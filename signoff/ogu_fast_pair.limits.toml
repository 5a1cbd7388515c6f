kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.05334]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
