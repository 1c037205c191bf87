# Pin map of the routed top

SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PIN_MAP_LEFS = build/mrc_channel/mrc_channel.lef $(SRAM_LEF)

# Draw from the routed DEF as it stands, so that this never starts a layout run
.PHONY: pin-map
pin-map:
	@mkdir -p doc/images
	python3 scripts/pin_map.py --def build/mrc_top/final.def $(PIN_MAP_LEFS:%=--lef %) --out doc/images/mrc_top_pins.svg
