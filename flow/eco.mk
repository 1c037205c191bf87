# Release 1.2 on the routed layouts of release 1.1.1: the revision
# register as a functional ECO at the top, then spare cells in both levels

START_RELEASE = 1.1.1
START_COMMIT = 4e5c0e8
START = build/release-$(START_RELEASE)
START_BUILD = $(START)/build
# The release run built at eight threads, and a layout repeats exactly only
# at the same count
START_THREADS = 8
ECO_PREFIX = eco12_
ECO_LIBS = $(SLOW_LIBS) $(START_BUILD)/mrc_channel/mrc_channel_slow.lib
ECO_LEVELS = mrc_top

# The start layouts, built by the release's own sources, which rebuild their
# own start in turn, and checked against the release's checksums. A clone
# holds the history that the nested build archives.
$(START)/source.key:
	rm -rf $(START)
	git clone -q --no-checkout . $(START)
	git -C $(START) checkout -q $(START_COMMIT)
	echo $(START_COMMIT) > $@

$(START)/layouts.key: $(START)/source.key eco/release-$(START_RELEASE).md5
	$(MAKE) -C $(START) layouts THREADS=$(START_THREADS)
	cd $(START_BUILD) && md5sum -c $(CURDIR)/eco/release-$(START_RELEASE).md5
	cp eco/release-$(START_RELEASE).md5 $@

.PHONY: start-layouts
start-layouts: $(START)/layouts.key

$(START_BUILD)/mrc_channel/6_final.odb $(START_BUILD)/mrc_top/6_final.odb: $(START)/layouts.key ;

# Functional patch of the top: the register port's read path with the
# revision cells, which keep their names. The cones are copied whole: with
# start nets reused where random vectors matched them, sign-off's proof
# found bits 0 and 2 of the read data differing.
REVISION_CELLS = u_register_file.u_revision.*

.PHONY: eco-patch-mrc_top
eco-patch-mrc_top: build/mrc_top/eco/patch.tcl

build/mrc_top/eco/patch.key: build/mrc_top/synth.v $(START)/layouts.key FORCE
	$(call content_key,$@,build/mrc_top/synth.v build/mrc_top/synth_registers.tsv scripts/eco_patch.py $(ECO_LIBS) \
	    $(START_BUILD)/mrc_top/eco/layout_registers.tsv $(START_BUILD)/mrc_top/final.v,$(ECO_PREFIX) $(REVISION_CELLS) fresh)

build/mrc_top/eco/patch.tcl: build/mrc_top/eco/patch.key
	python3 scripts/eco_patch.py --level mrc_top --new build/mrc_top/synth.v --new-record build/mrc_top/synth_registers.tsv \
	    --old-record $(START_BUILD)/mrc_top/eco/layout_registers.tsv \
	    --start $(START_BUILD)/mrc_top/final.v $(ECO_LIBS:%=--liberty %) --prefix $(ECO_PREFIX) --ignore "port scan_out*" \
	    --keep-cells '$(REVISION_CELLS)' --fresh \
	    --out $@ --summary build/mrc_top/eco/summary.txt --layout-record build/mrc_top/eco/layout_registers.tsv \
	    > build/mrc_top/eco/patch.log
	@grep -v "^eco patch: changed\|reaches a kept cell" build/mrc_top/eco/patch.log

build/mrc_top/eco/patch.checked: build/mrc_top/eco/patch.tcl eco/mrc_top.patch.tcl
	@cmp -s $^ || { echo "eco: the committed eco/mrc_top.patch.tcl differs from the flow's; make eco-files renews it"; exit 1; }
	@touch $@

build/mrc_top/feco.key: build/mrc_top/eco/patch.checked $(PARTITION_VIEWS) $(PARTITION)/mrc_channel.lef FORCE
	$(call content_key,$@,build/mrc_top/eco/patch.tcl $(START_BUILD)/mrc_top/6_final.odb $(BACKEND_LIB) flow/lib/functional_eco.tcl \
	    flow/mrc_top/setup.tcl flow/mrc_top/feco.tcl constraints/mrc_top.sdc $(BACKEND_INPUTS_mrc_top),$(DONT_USE_CELLS) $(ECO_PREFIX))

build/mrc_top/6_1_feco.odb: build/mrc_top/feco.key
	ECO_START=$(START_BUILD)/mrc_top/6_final.odb ECO_PATCH=build/mrc_top/eco/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_START_DEF=$(START_BUILD)/mrc_top/final.def \
	    $(call backend_env,mrc_top) $(call pnr,flow/mrc_top/feco.tcl,build/mrc_top/logs/6_1_feco.log)

# Spare cells of each level, from its plan
SPARE_START_mrc_channel = $(START_BUILD)/mrc_channel/6_final.odb
SPARE_START_mrc_top = build/mrc_top/6_1_feco.odb
SPARE_SPEF_mrc_channel = $(START_BUILD)/mrc_channel/final
SPARE_SPEF_mrc_top = build/mrc_top/6_1_feco
SPARE_KEEP_mrc_channel = logic placement clock_tree ports pins pin_order outline
SPARE_KEEP_mrc_top = placement clock_tree ports pins pin_order outline
SPARE_ENV_mrc_top = SPARE_REMOVED=build/mrc_top/eco/removed.txt
SPARE_LIB = flow/lib/functional_eco.tcl flow/lib/spare_cells.tcl flow/lib/spare_stage.tcl

# The plans: a grid at a pitch that a fix's wires can afford, and groups of
# their own in the densest bins, up to 2.5% of the logic cells (integration
# notes, Spare cells). `make spare-plans` renews the committed tables.
SPARE_PITCH_UM = 160
SPARE_BUDGET = 0.025
SPARE_LEFS_mrc_channel = $(CELL_LEF) $(SRAM_LEF)
SPARE_LEFS_mrc_top = $(CELL_LEF) $(SRAM_LEF) $(START_BUILD)/mrc_channel/6_final.lef

.PHONY: spare-plans
spare-plans: $(START)/layouts.key
	$(foreach level,$(LEVELS),python3 scripts/spare_plan.py --level $(level) --def $(START_BUILD)/$(level)/final.def \
	    $(SPARE_LEFS_$(level):%=--lef %) --pitch-um $(SPARE_PITCH_UM) --budget $(SPARE_BUDGET) --out eco/spares_$(level).tsv;)

# $(call spare_rules,LEVEL)
define spare_rules
build/$(1)/spares.key: $$(SPARE_START_$(1)) $(START)/layouts.key FORCE
	$$(call content_key,$$@,$$(SPARE_START_$(1)) eco/spares_$(1).tsv $$(BACKEND_LIB) $$(SPARE_LIB) flow/$(1)/setup.tcl \
	    constraints/$(1).sdc $$(BACKEND_INPUTS_$(1)),$$(DONT_USE_CELLS) $$(SPARE_KEEP_$(1)))

build/$(1)/6_final.odb: build/$(1)/spares.key build/$(1)/synth.v
	SPARE_START=$$(SPARE_START_$(1)) SPARE_START_SPEF=$$(SPARE_SPEF_$(1)) SPARE_PLAN=eco/spares_$(1).tsv SPARE_START_DEF=$$(START_BUILD)/$(1)/final.def \
	    SPARE_KEEP="$$(SPARE_KEEP_$(1))" $$(SPARE_ENV_$(1)) \
	    $$(call backend_env,$(1)) $$(call pnr,flow/lib/spare_stage.tcl,build/$(1)/logs/6_final.log)
	@$$(if $$(filter $(1),$$(ECO_LEVELS)),,cp $$(START_BUILD)/$(1)/eco/layout_registers.tsv build/$(1)/eco/layout_registers.tsv)
	$$(call eco_verify,$(1),build/$(1)/final.v,build/$(1)/eco/layout_registers.tsv) > build/$(1)/eco/verify.log \
	    || { tail -5 build/$(1)/eco/verify.log; exit 1; }
	@tail -1 build/$(1)/eco/verify.log
	@cp $$(START_BUILD)/$(1)/eco/scan_chains.tsv build/$(1)/eco/scan_chains.tsv
	@echo "eco: the scan chains are release 1.0's, since no ECO since has changed a flop on them"
endef

# $(call eco_verify,LEVEL,NETLIST,RECORD): a layout's netlist against the
# new one, on other random vectors than the patch's, its flops named by the
# record; sign-off's equivalence check is the proof
eco_verify = python3 scripts/eco_verify.py --level $(1) --new build/$(1)/synth.v --new-record build/$(1)/synth_registers.tsv \
    --layout $(2) --layout-record $(3) $(ECO_LIBS:%=--liberty %) --ignore "port scan_out*"

# Release 1.1.1's top netlist, which lacks the revision register, must fail
# that comparison
.PHONY: eco-verify-fault
eco-verify-fault: $(START)/layouts.key
	@mkdir -p build/faults
	@echo "eco verify: release $(START_RELEASE)'s top netlist against the new netlist"
	@if $(call eco_verify,mrc_top,$(START_BUILD)/mrc_top/final.v,$(START_BUILD)/mrc_top/eco/layout_registers.tsv) \
	    > build/faults/eco_verify.log; then \
	    echo "eco verify: the unpatched netlist passed"; exit 1; fi
	@grep -m1 "differs" build/faults/eco_verify.log
	@echo "eco verify: the unpatched netlist fails"

$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# Renew the committed patch, summaries and frozen tables from the flow's
.PHONY: eco-files
eco-files: build/mrc_top/eco/patch.tcl
	cp build/mrc_top/eco/patch.tcl eco/mrc_top.patch.tcl
	{ cat build/mrc_top/eco/summary.txt; test ! -f build/mrc_top/logs/6_1_feco.log || \
	    grep "^flow mrc_top: " build/mrc_top/logs/6_1_feco.log; } > eco/mrc_top.summary.txt
	$(foreach level,$(LEVELS),test ! -f build/$(level)/logs/6_final.log || \
	    grep "^flow $(level): " build/$(level)/logs/6_final.log > eco/$(level).spares.txt;)
	$(foreach level,$(LEVELS),test ! -f build/$(level)/eco/frozen.toml || cp build/$(level)/eco/frozen.toml signoff/$(level).frozen.toml;)
