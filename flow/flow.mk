# Synthesis and layout targets

include tools/tools.mk

THREADS ?= 4

# Products: the base and the deep-alignment derivative, each a partition
# and a top. PRODUCT chooses the levels that the product-wide targets take
# (base when unset); the stages of all four levels are always defined.
PRODUCT_LEVELS_base = mrc_channel mrc_top
PRODUCT_LEVELS_deep = mrc_channel_deep mrc_top_deep
PRODUCTS = base deep
ifneq ($(filter-out $(PRODUCTS),$(or $(PRODUCT),base)),)
$(error PRODUCT must be one of $(PRODUCTS), not '$(PRODUCT)')
endif
LEVELS = $(PRODUCT_LEVELS_$(or $(PRODUCT),base))
ALL_LEVELS = $(foreach product,$(PRODUCTS),$(PRODUCT_LEVELS_$(product)))

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Per-level SRAM, where a level holds another macro than SRAM
SRAM_mrc_channel_deep = RM_IHPSG13_2P_512x32_c2_bm_bist
level_sram = $(or $(SRAM_$(1)),$(SRAM))
level_sram_lef = $(if $(SRAM_$(1)),$(SRAM_DIR)/lef/$(SRAM_$(1)).lef,$(SRAM_LEF))
level_slow_libs = $(if $(SRAM_$(1)),$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/$(SRAM_$(1))_slow_1p08V_125C.lib,$(SLOW_LIBS))

# Cells that neither synthesis nor repair may use. Registers map to the one
# flop that the scan swap knows, and the clock gate comes only from its
# wrapper. Latches and hold cells have no place in the core.
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                 sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# Sources: the design description's list, else every file in rtl/
RTL_FILES ?= $(or $(shell test -f design.json && python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# The derivative's sources: its design description's list, else every file in rtl/
DESIGN_mrc_top_deep ?= designs/mrc_top_deep.json
RTL_FILES_DEEP ?= $(or $(shell test -f $(DESIGN_mrc_top_deep) && python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_mrc_top_deep)),$(sort $(wildcard rtl/*.sv)))
level_rtl = $(if $(filter %_deep,$(1)),$(RTL_FILES_DEEP),$(RTL_FILES))

SYNTH_BLACKBOXES_mrc_channel =
SYNTH_BLACKBOXES_mrc_top = mrc_channel
SYNTH_BLACKBOXES_mrc_channel_deep =
SYNTH_BLACKBOXES_mrc_top_deep = mrc_channel_deep

FLOW_LIB = flow/lib/common.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/spares.tcl

# Both levels place their SRAM registers and clock-gate groups
PLACE_INPUTS_mrc_channel = flow/lib/register_groups.tcl flow/lib/clock_tree.tcl
PLACE_INPUTS_mrc_top = flow/lib/register_groups.tcl flow/lib/clock_tree.tcl
PLACE_INPUTS_mrc_channel_deep = $(PLACE_INPUTS_mrc_channel)
PLACE_INPUTS_mrc_top_deep = $(PLACE_INPUTS_mrc_top)

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) MRC_MODE=flow \
           TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(call level_sram_lef,$(1))" \
           SLOW_LIBS="$(call level_slow_libs,$(1))" PLATFORM_DIR="$(PLATFORM_DIR)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Synthesis maps clk_core against the 137 MHz period, so that the area stays
# in the floorplan's band of 52% starting utilization; the layout's repair
# sizes for 6.25 ns
SYNTH_PERIOD = 7.30

# $(call run_synth,LEVEL,FOLDER,PARAMETERS)
define run_synth
	@mkdir -p $(2)/logs
	set -o pipefail; SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(call level_rtl,$(1))" SYNTH_SDC=constraints/$(1).sdc \
	    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_PARAMETERS="$(3)" SYNTH_LIBS="$(call level_slow_libs,$(1))" \
	    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(call level_sram_lef,$(1))" SYNTH_THREADS=$(THREADS) \
	    DONT_USE_CELLS="$(DONT_USE_CELLS)" MRC_MODE=func MRC_SYNTH_PERIOD=$(SYNTH_PERIOD) \
	    $(SYNTH_CMD) 2>&1 | tee $(2)/logs/synth.log
endef

# A stage's key holds the sums of all that it reads, and changes only when
# their content does, so make redoes a stage on a real change alone.
# $(call content_key,KEY,FILES,SETTINGS)
define content_key
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(1) changed"; fi
endef

.PHONY: FORCE

# A stage that fails its checks leaves no database behind
.DELETE_ON_ERROR:

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/1_floorplan.odb
pdn-$(1): build/$(1)/2_pdn.odb
place-$(1): build/$(1)/3_place.odb

build/$(1)/synth.key: FORCE
	$$(call content_key,$$@,$$(call level_rtl,$(1)) constraints/$(1).sdc tools/synth.tcl $$(call level_slow_libs,$(1)) \
	    $$(TECH_LEF) $$(CELL_LEF) $$(call level_sram_lef,$(1)),\
	    $$(SYNTH_BLACKBOXES_$(1)) $$(DONT_USE_CELLS) $$(SYNTH_PERIOD))

build/$(1)/synth.v: build/$(1)/synth.key
	$$(call run_synth,$(1),build/$(1))

build/$(1)/floorplan.key: build/$(1)/synth.v FORCE
	$$(call content_key,$$@,build/$(1)/synth.v $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	    $$(wildcard flow/$(1)/outline.tsv) constraints/$(1).sdc $$(FLOORPLAN_INPUTS_$(1)),$$(DONT_USE_CELLS))

build/$(1)/1_floorplan.odb: build/$(1)/floorplan.key
	@mkdir -p build/$(1)/logs
	$$(call flow_env,$(1)) $$(call pnr,flow/$(1)/floorplan.tcl,build/$(1)/logs/1_floorplan.log)

build/$(1)/pdn.key: build/$(1)/1_floorplan.odb FORCE
	$$(call content_key,$$@,build/$(1)/1_floorplan.odb $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl)

build/$(1)/2_pdn.odb: build/$(1)/pdn.key
	$$(call flow_env,$(1)) $$(call pnr,flow/$(1)/pdn.tcl,build/$(1)/logs/2_pdn.log)

build/$(1)/place.key: build/$(1)/2_pdn.odb FORCE
	$$(call content_key,$$@,build/$(1)/2_pdn.odb $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
	    flow/$(1)/spare_plan.tsv constraints/$(1).sdc $$(PLACE_INPUTS_$(1)),$$(DONT_USE_CELLS))

build/$(1)/3_place.odb: build/$(1)/place.key
	$$(call flow_env,$(1)) $$(call pnr,flow/$(1)/place.tcl,build/$(1)/logs/3_place.log)
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call level_rules,$(level))))

# The top places the partition from its abstract, which the placement
# stage writes and the routed partition then replaces
FLOORPLAN_INPUTS_mrc_top = build/mrc_channel/mrc_channel.lef
build/mrc_channel/mrc_channel.lef: build/mrc_channel/3_place.odb
build/mrc_top/floorplan.key: build/mrc_channel/mrc_channel.lef

.PHONY: check-floorplan check-floorplan-fault
check-floorplan:
	python3 scripts/check_floorplan.py $(LEVELS:%=build/%)

# The check must refuse the top placed with the east column and the spine's
# SRAM stack one site further east, which is release 2.0's arrangement with
# its centre channel of 25.44 um
FLOORPLAN_FAULT = build/faults/floorplan
floorplan_fault_moved = u_channel1|u_channel3
floorplan_fault_sram = RM_IHPSG13_2P_256x32_c2_bm_bist

check-floorplan-fault:
	@rm -rf $(FLOORPLAN_FAULT) && mkdir -p $(FLOORPLAN_FAULT)/mrc_top/reports
	@cp build/mrc_top/reports/floorplan.txt $(FLOORPLAN_FAULT)/mrc_top/reports/
	@awk '$$1 == "-" && ($$2 ~ /^($(floorplan_fault_moved))$$/ || $$3 == "$(floorplan_fault_sram)") && /\+ FIXED \(/ \
	    { $$(NF - 4) += 480; $$0 = "    " $$0 } { print }' build/mrc_top/3_place.def > $(FLOORPLAN_FAULT)/mrc_top/3_place.def
	@test "$$(diff build/mrc_top/3_place.def $(FLOORPLAN_FAULT)/mrc_top/3_place.def | grep -c '^>')" = 4 \
	    || { echo "floorplan fault: the copy does not move exactly the two east partitions and the two SRAMs"; exit 1; }
	@echo "floorplan fault: the top's placement with u_channel1, u_channel3 and the SRAM stack moved 0.48 um east"
	@if python3 scripts/check_floorplan.py $(FLOORPLAN_FAULT)/mrc_top > $(FLOORPLAN_FAULT)/check.log; then \
	    cat $(FLOORPLAN_FAULT)/check.log; echo "floorplan fault: the wider channel passed"; exit 1; fi
	@grep -E "^FAIL partitions: the centre channel is 25\.44 um|centre channel 25\.44" $(FLOORPLAN_FAULT)/check.log
	@test "$$(grep -c '^FAIL' $(FLOORPLAN_FAULT)/check.log)" = 1 \
	    || { cat $(FLOORPLAN_FAULT)/check.log; echo "floorplan fault: another rule failed too"; exit 1; }
	@echo "floorplan fault: refused"

# Spare plans: a group of spares on a 160 um grid where logic lies, more
# where logic lies farther, and in the densest bins up to 2.5% of the logic
# cells. The top's plan covers every point of its rows, since routing adds
# repair buffers in the spine where placement left no logic. `make
# spare-plans` renews the committed plans of SPARE_PLAN_LEVELS from the
# placed levels.
SPARE_PITCH_UM = 160
SPARE_BUDGET = 0.025
SPARE_COVER_mrc_channel = logic
SPARE_COVER_mrc_top = rows
SPARE_PLAN_LEVELS = $(LEVELS)
SPARE_LEFS_mrc_channel = $(CELL_LEF) $(SRAM_LEF)
SPARE_LEFS_mrc_top = $(CELL_LEF) $(SRAM_LEF) build/mrc_channel/mrc_channel.lef

.PHONY: spare-plans
spare-plans: $(foreach level,$(SPARE_PLAN_LEVELS),build/$(level)/3_place.odb)
	$(foreach level,$(SPARE_PLAN_LEVELS),python3 scripts/spare_plan.py --level $(level) --def build/$(level)/3_place.def \
	    $(SPARE_LEFS_$(level):%=--lef %) --pitch-um $(SPARE_PITCH_UM) --budget $(SPARE_BUDGET) \
	    --cover $(SPARE_COVER_$(level)) --out flow/$(level)/spare_plan.tsv;)

# Pictures of the placed levels
IMAGE_WIDTH_mrc_channel = 720
IMAGE_WIDTH_mrc_top = 1000
IMAGE_LEFS_mrc_channel =
IMAGE_LEFS_mrc_top = build/mrc_channel/mrc_channel.lef
IMAGE_WIDTH_mrc_channel_deep = 720
IMAGE_WIDTH_mrc_top_deep = 1000
IMAGE_LEFS_mrc_channel_deep = $(SRAM_DIR)/lef/$(SRAM_mrc_channel_deep).lef
IMAGE_LEFS_mrc_top_deep = build/mrc_channel_deep/mrc_channel_deep.lef
.PHONY: images
images: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png)

.PHONY: images-routed
images-routed: $(foreach level,$(LEVELS),doc/images/$(level)_routed.png)

doc/images/%_routed.png: build/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" \
	    IMAGE_LEFS="$(IMAGE_LEFS_$*)" IMAGE_DEF=build/$*/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	    IMAGE_ROUTING="Metal1 TopMetal1 TopMetal2" openroad -no_init -no_splash -exit flow/image.tcl

# The spare cells of each level, highlighted on the routed layouts
.PHONY: images-spares
images-spares: $(foreach level,$(LEVELS),doc/images/$(level)_spares.png)

doc/images/%_spares.png: build/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" \
	    IMAGE_LEFS="$(IMAGE_LEFS_$*)" IMAGE_DEF=build/$*/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	    IMAGE_HIGHLIGHT='spare_*' openroad -no_init -no_splash -exit flow/image.tcl

doc/images/%_placed.png: build/%/3_place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" \
	    IMAGE_LEFS="$(IMAGE_LEFS_$*)" IMAGE_DEF=build/$*/3_place.def IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	    openroad -no_init -no_splash -exit flow/image.tcl

# The top's drawn clock trunk, as routed: its cells highlighted and their
# nets drawn, from the tree stage's list
.PHONY: image-clock-trunk
image-clock-trunk: doc/images/mrc_top_clock_trunk.png

doc/images/mrc_top_clock_trunk.png: build/mrc_top/final.def build/mrc_top/reports/clock_trunk.tsv flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" SRAM_LEF="$(SRAM_LEF)" \
	    IMAGE_LEFS="$(IMAGE_LEFS_mrc_top)" IMAGE_DEF=build/mrc_top/final.def IMAGE_PNG=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_mrc_top) \
	    IMAGE_HIGHLIGHT="$$(grep -v '^#' build/mrc_top/reports/clock_trunk.tsv | cut -f1)" \
	    IMAGE_NETS="$$(grep -v '^#' build/mrc_top/reports/clock_trunk.tsv | cut -f2,3 | tr '\t' '\n' | sort -u)" \
	    openroad -no_init -no_splash -exit flow/image.tcl
