# Metal-only dry run: the metal revision stepped to 0x01 on a scratch copy of
# release 1.2's routed top, judged for frozen, equiv, timing, DRC and LVS
include = ["signoff/mrc_top.limits.toml", "signoff/mrc_top.power.toml", "signoff/mrc_top.setup.toml"]
design = "design.json"
patience = 3

# The netlist synthesized from the RTL with the metal revision at 0x01
[files]
synth = "build/metal-dry-run/synth.v"
def = "build/metal-dry-run/final.def"
gds = "build/metal-dry-run/final.gds"

# Every cell, fill included, keeps its master and place: only metal and via
# may change. The power grid's top straps must stay as they are.
[frozen]
start = "build/mrc_top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
layers = ["TopMetal2"]
