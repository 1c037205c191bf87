# Release 2.0 takes release 1.3's place in the chip, so its partition keeps that outline and those pins
[frozen]
start = "build/release-1.3/build/mrc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
