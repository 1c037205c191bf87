include = "signoff/mrc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mrc_top/synth.v"
def = "build/mrc_top/final.def"
gds = "build/mrc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mrc_channel"
lef = "build/mrc_channel/mrc_channel.lef"
gds = "build/mrc_channel/final.gds"
lib = { slow = "build/mrc_channel/mrc_channel_slow.lib", typical = "build/mrc_channel/mrc_channel_typ.lib", fast = "build/mrc_channel/mrc_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mrc_top.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_top.sdc"]
vars = { MRC_MODE = "shift" }

# Scan ports in mission mode take half the period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

# Functional ports keep their budgets at the tester's clock
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
