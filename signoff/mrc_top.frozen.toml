# Release 1.3 takes release 1.2.1's place in the chip, so its top keeps that outline and those pins
[frozen]
start = "build/release-1.2.1/build/mrc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
