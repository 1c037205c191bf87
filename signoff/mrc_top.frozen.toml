# Release 2.0 takes release 1.3's place in the chip, so its top keeps that outline and those pins
[frozen]
start = "build/release-1.3/build/mrc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
