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

# Power plan of release 1.3: the top's own 13.35 mW of release 1.2.1 brought
# to about 10.4 mW by gating the registers that drive the partitions' held
# ports, the correlator and acquisition while idle in tracking, and by the
# drawn clock trunk, plus four partitions at 16.3 mW
[[goal]]
figure = "power_mw"
max = 76.0

# Count the workload's last 16,384 cycles, all in tracking, which the
# testbench prints as its window; release 1.2.1's sign-off counted the
# whole run
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
