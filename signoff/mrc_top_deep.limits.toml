kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Crossings and reset ports, bounded by the fastest period
[timing]
max_delay_ns = 6.25

# Core clock of the 160 MHz grade, which also runs at 137 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0
