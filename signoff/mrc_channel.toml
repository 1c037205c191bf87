include = ["signoff/mrc_channel.limits.toml", "signoff/mrc_channel.frozen.toml"]
design = "designs/mrc_channel.json"

[files]
synth = "build/mrc_channel/synth.v"
def = "build/mrc_channel/final.def"
gds = "build/mrc_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Power plan of release 1.3: release 1.2.1's 17.10 mW on the partition
# testbench's whole workload run, less about 0.6 mW of held input ports and
# the stat register and 0.35 mW of loop filter and phase error while the
# loop is open, all gated
[[goal]]
figure = "power_mw"
max = 16.3

[[mode]]
name = "func"
sdc = ["constraints/mrc_channel.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_channel.sdc"]
vars = { MRC_MODE = "shift" }

# Partition boundary budgets: 4.4 ns outside the partition each way
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Functional ports keep their budgets at the tester's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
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
