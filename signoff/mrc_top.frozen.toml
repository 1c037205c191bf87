# Release 1.2.1 changes metal and via alone on release 1.2's routed top.
# Every cell, fill included, keeps its master and place, and the power
# grid's top straps stay as they are.
[frozen]
start = "build/release-1.2/build/mrc_top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2"]
