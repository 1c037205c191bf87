include = ["signoff/mrc_top.limits.toml", "signoff/mrc_top.power.toml", "signoff/mrc_top.setup.toml", "signoff/mrc_top.frozen.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mrc_top/synth.v"
def = "build/mrc_top/final.def"
gds = "build/mrc_top/final.gds"

# The supply feed points are generated from the routed top, and must be the
# ones of this layout
[[rebuilt]]
committed = "signoff/mrc_top.power.toml"
built = "build/mrc_top/reports/power_sources.toml"
