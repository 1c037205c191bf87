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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
