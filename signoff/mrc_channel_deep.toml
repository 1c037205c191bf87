include = ["signoff/mrc_channel_deep.limits.toml"]
design = "designs/mrc_channel_deep.json"

[files]
synth = "build/mrc_channel_deep/synth.v"
def = "build/mrc_channel_deep/final.def"
gds = "build/mrc_channel_deep/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Power at 160 MHz, the base partition's goal
[[goal]]
figure = "power_mw"
max = 19.3

# Setup margin at the slow corner for 6.25 ns, as the base partition's
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[mode]]
name = "func"
sdc = ["constraints/mrc_channel_deep.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_channel_deep.sdc"]
vars = { MRC_MODE = "shift" }

# Partition boundary budgets, derived from the derivative's flat timing:
# the held configuration and weight inputs and the wsample outputs take the
# least outside, and the entries after them raise the others
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 1.9]
driver = "sg13g2_buf_4"
load_ff = 15

# The same budgets at the tester's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 1.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "adc_*"
modes = ["func", "shift"]
input_ns = [-0.1, 4.7]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "stat*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.1, 4.2]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchronizer or reset bypass; the port is kept so that all levels share the test interface"
