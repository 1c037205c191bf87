# Clock trunk, SRAM registers and clock-gate groups

# The placement and tree stages read these too
FLOW_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl
BACKEND_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl flow/lib/clock_trunk.tcl

# A clock leaf with one load over the limit must stop the fanout check
CLOCK_FAULT = build/ci/faults/clock_fanout

.PHONY: clock-fanout-fault
clock-fanout-fault: build/mrc_top/4_cts.odb
	@mkdir -p $(CLOCK_FAULT)
	@echo "clock fanout: a leaf of the top's tree with one register too many"
	@if $(call backend_env,mrc_top) $(call pnr,flow/lib/clock_fanout_fault.tcl,$(CLOCK_FAULT)/run.log) > /dev/null 2>&1; then \
	    echo "clock fanout: the overloaded leaf passed"; exit 1; fi
	@grep -h "^fault:" $(CLOCK_FAULT)/run.log
	@grep -h "clock fanout: .* over " $(CLOCK_FAULT)/run.log
	@echo "clock fanout: the overloaded leaf is caught"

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
