# Release 1.2.1 leaves the partition as release 1.2 built it
[frozen]
start = "build/release-1.2/build/mrc_channel/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
