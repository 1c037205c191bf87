# Clock trunk, SRAM registers and clock-gate groups

# The placement and tree stages read these too
FLOW_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl
BACKEND_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl flow/lib/clock_trunk.tcl

# The top's drawn clock trunk, as routed, over its floorplan. The tree
# stage lists the trunk's cells and nets.
.PHONY: image-clock-trunk
image-clock-trunk: doc/images/mrc_top_clock_trunk.png

doc/images/mrc_top_clock_trunk.png: build/mrc_top/final.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" \
	    IMAGE_LEFS="$(IMAGE_LEFS_mrc_top)" IMAGE_DEF=build/mrc_top/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_mrc_top) \
	    IMAGE_HIGHLIGHT="$$(grep -v '^#' build/mrc_top/reports/clock_trunk.tsv | cut -f1)" \
	    IMAGE_NETS="$$(grep -v '^#' build/mrc_top/reports/clock_trunk.tsv | cut -f2,3 | tr '\t' '\n' | sort -u)" \
	    openroad -no_init -no_splash -exit flow/image.tcl
