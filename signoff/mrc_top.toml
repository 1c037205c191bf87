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

# Power at 160 MHz over the same window: release 1.3's 72.85 mW scaled by
# 160/137 is 85.1 mW, four partitions included
[[goal]]
figure = "power_mw"
max = 90.0

# Setup margin at the slow corner for 6.25 ns, kept for metal-only changes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25

# Count the workload's last 16,384 cycles, all in tracking, which the
# testbench prints as its window; release 1.2.1's sign-off counted the
# whole run
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
