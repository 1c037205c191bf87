kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock of the 160 MHz grade, which also runs at 137 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
