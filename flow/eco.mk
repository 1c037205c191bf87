# Release 1.2.1 on the routed layouts of release 1.2: the sticky fade flag
# in spare cells of the top, in metal and via alone

START_RELEASE = 1.2
START_COMMIT = 830ad93
START = build/release-$(START_RELEASE)
START_BUILD = $(START)/build
# The release run built at eight threads, and a layout repeats exactly only
# at the same count
START_THREADS = 8

# The start layouts, built by the release's own sources, which rebuild their
# own start in turn, and checked against the release's checksums. A clone
# holds the history that the nested builds archive.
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

# Partition: release 1.2's routed database and its final views, unchanged.
# The GDS and the timing views are written again from them, and the GDS and
# abstract must equal release 1.2's byte for byte. Its netlist is
# synthesized again, since sign-off compares the layout with it.
PARTITION_START_FILES = 6_final.def 6_final.lef final.def final.v final.sdc final_slow.spef final_typ.spef \
    final_fast.spef reports/6_final.summary.txt eco/scan_chains.tsv eco/layout_registers.tsv

build/mrc_channel/6_final.odb: $(START)/layouts.key
	@mkdir -p build/mrc_channel/logs build/mrc_channel/reports build/mrc_channel/eco
	cd $(START_BUILD)/mrc_channel && cp --parents $(PARTITION_START_FILES) $(CURDIR)/build/mrc_channel/
	cp $(START_BUILD)/mrc_channel/6_final.odb $@
	@echo "eco: the partition is release $(START_RELEASE)'s"

.PHONY: partition-unchanged partition-unchanged-fault
partition-unchanged: $(PARTITION)/final.gds $(PARTITION)/mrc_channel.lef
	cmp $(PARTITION)/final.def $(START_BUILD)/mrc_channel/final.def
	cmp $(PARTITION)/final.v $(START_BUILD)/mrc_channel/final.v
	cmp $(PARTITION)/final.gds $(START_BUILD)/mrc_channel/final.gds
	cmp $(PARTITION)/mrc_channel.lef $(START_BUILD)/mrc_channel/6_final.lef
	@echo "eco: the partition's DEF, netlist, GDS and abstract equal release $(START_RELEASE)'s"

layouts: partition-unchanged build/mrc_channel/synth.v

# Top: the metal-only patch, written from the plan against release 1.2's
# final DEF. The writer refuses a used spare and any net that would pass
# the fanout limit.
METAL_PLAN = eco/metal/mrc_top.fade_seen.tsv
METAL_LEFS = $(CELL_LEF) $(SRAM_LEF) $(START_BUILD)/mrc_channel/6_final.lef
metal_patch = python3 scripts/metal_patch.py --plan $(1) --used $(USED_SPARES_mrc_top) --def $(START_BUILD)/mrc_top/final.def \
    $(METAL_LEFS:%=--lef %) --out $(2)

build/mrc_top/eco/metal.tcl: $(METAL_PLAN) $(USED_SPARES_mrc_top) scripts/metal_patch.py $(START)/layouts.key
	@mkdir -p $(@D)
	$(call metal_patch,$(METAL_PLAN),$@) > build/mrc_top/eco/metal_patch.log || { cat build/mrc_top/eco/metal_patch.log; exit 1; }
	@tail -1 build/mrc_top/eco/metal_patch.log

build/mrc_top/eco/metal.checked: build/mrc_top/eco/metal.tcl eco/mrc_top.metal.tcl
	@cmp -s $^ || { echo "eco: the committed eco/mrc_top.metal.tcl differs from the flow's; make eco-files renews it"; exit 1; }
	@touch $@

METAL_STAGE = flow/lib/functional_eco.tcl flow/lib/metal_eco.tcl flow/mrc_top/meco.tcl

build/mrc_top/meco.key: build/mrc_top/eco/metal.checked $(PARTITION_VIEWS) $(PARTITION)/mrc_channel.lef FORCE
	$(call content_key,$@,build/mrc_top/eco/metal.tcl $(START_BUILD)/mrc_top/6_final.odb $(BACKEND_LIB) $(METAL_STAGE) \
	    flow/mrc_top/setup.tcl constraints/mrc_top.sdc $(BACKEND_INPUTS_mrc_top),$(DONT_USE_CELLS))

# The stage, then its own checks: a pin that the router could not reach
# stops it with the pin's name, the chain table is written again from the
# final netlist, and the patched netlist must be proved equal to the one
# synthesized from the changed RTL before sign-off sees it
METAL_PROOF = build/mrc_top/eco/proof

# $(call layout_record,FILE): the start's register record, with each used
# spare flop standing for its RTL register
layout_record = { cat $(START_BUILD)/mrc_top/eco/layout_registers.tsv; \
    awk -F'\t' -v OFS='\t' '!/^\#/ && $$1 != "instance" && $$4 != "-" { print $$4, "kept", $$1, "Q", $$5, "-" }' \
    $(USED_SPARES_mrc_top); } > $(1)
build/mrc_top/6_final.odb: build/mrc_top/meco.key build/mrc_top/synth.v
	@mkdir -p build/mrc_top/logs build/mrc_top/eco
	MECO_START=$(START_BUILD)/mrc_top/6_final.odb MECO_PATCH=build/mrc_top/eco/metal.tcl \
	    $(call backend_env,mrc_top) $(call pnr,flow/mrc_top/meco.tcl,build/mrc_top/logs/6_final.log)
	@! grep "DRT-1231" build/mrc_top/logs/6_final.log || \
	    { echo "eco: the router found no access to the pins above; give the patch another spare"; rm -f $@; exit 1; }
	python3 scripts/scan_table.py --level mrc_top --netlist build/mrc_top/final.v --start $(START_BUILD)/mrc_top/eco/scan_chains.tsv \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(PARTITION)/mrc_channel.lef --out build/mrc_top/eco/scan_chains.tsv || { rm -f $@; exit 1; }
	$(call layout_record,build/mrc_top/eco/layout_registers.tsv)
	$(call eco_proof,mrc_top,build/mrc_top/synth.v,build/mrc_top/final.v,$(METAL_PROOF),$(LIBS_slow_mrc_top)) \
	    || { echo "eco: the patched netlist is not proved equal to the synthesized one"; rm -f $@; exit 1; }

# Renew the committed patch and the stage's summary from the flow's
.PHONY: eco-files
eco-files: build/mrc_top/eco/metal.tcl
	cp build/mrc_top/eco/metal.tcl eco/mrc_top.metal.tcl
	test ! -f build/mrc_top/logs/6_final.log || grep "^flow mrc_top: " build/mrc_top/logs/6_final.log > eco/mrc_top.metal.txt

# Setup and hold through every used spare, flat, in both modes at both
# corners; a negative slack fails
METAL_PATHS = $(BACKEND)/metal_paths
METAL_PATH_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: metal-paths metal-paths-fault
metal-paths: layouts
	@mkdir -p $(METAL_PATHS)
	@$(foreach run,$(METAL_PATH_RUNS),FLAT_MODE=$(word 1,$(subst _, ,$(run))) FLAT_CORNER=$(word 2,$(subst _, ,$(run))) \
	    FLAT_OUT=$(METAL_PATHS)/$(run) FLAT_LIBS="$(if $(filter %_fast,$(run)),$(FAST_LIBS),$(SLOW_LIBS))" \
	    USED_SPARES=$(USED_SPARES_mrc_top) sta -no_init -no_splash -exit scripts/metal_paths.tcl \
	    > $(METAL_PATHS)/$(run).log 2>&1 || { tail -5 $(METAL_PATHS)/$(run).log; exit 1; };)
	@awk -F'\t' 'FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.tsv$$/, "", run); next } \
	    { printf "metal paths: %-11s %-12s %-8s %-8s setup %9s hold %9s\n", run, $$1, $$2, $$3, $$4, $$5 } \
	    ($$4 != "INF" && $$4 < 0) || ($$5 != "INF" && $$5 < 0) { bad = 1 } END { exit bad }' \
	    $(METAL_PATH_RUNS:%=$(METAL_PATHS)/%.tsv) || { echo "metal paths: a path through a used spare misses"; exit 1; }
	@echo "metal paths: every path through the used spares meets"

# The core clock at 3 ns must fail the paths through the used spares
metal-paths-fault: layouts
	@mkdir -p $(FAULTS_BACKEND)/metal_paths
	@sed 's/clk_core 7.30 clk_dec/clk_core 3.0 clk_dec/' constraints/mrc_top.sdc > $(FAULTS_BACKEND)/metal_paths/mrc_top.sdc
	@grep -q 'clk_core 3.0' $(FAULTS_BACKEND)/metal_paths/mrc_top.sdc
	@echo "metal paths: the core clock at 3 ns"
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FAULTS_BACKEND)/metal_paths/func_slow FLAT_LIBS="$(SLOW_LIBS)" \
	    FLAT_SDC=$(FAULTS_BACKEND)/metal_paths/mrc_top.sdc USED_SPARES=$(USED_SPARES_mrc_top) \
	    sta -no_init -no_splash -exit scripts/metal_paths.tcl > $(FAULTS_BACKEND)/metal_paths/func_slow.log 2>&1
	@if awk -F'\t' 'FNR > 1 && $$4 != "INF" && $$4 < 0 { print "metal paths: " $$1 " " $$3 " setup " $$4; bad = 1 } \
	    END { exit !bad }' $(FAULTS_BACKEND)/metal_paths/func_slow.tsv; then echo "metal paths: 3 ns misses"; \
	else echo "metal paths: 3 ns passed"; exit 1; fi

# A partition DEF with one component moved must fail the comparison
partition-unchanged-fault: $(PARTITION)/final.def
	@mkdir -p $(FAULTS_BACKEND)/partition
	@awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF - 3) += 480; done = 1 } { print }' \
	    $(PARTITION)/final.def > $(FAULTS_BACKEND)/partition/final.def
	@echo "partition unchanged: a copy of the final DEF with one component moved by 0.48 um"
	@if cmp -s $(FAULTS_BACKEND)/partition/final.def $(START_BUILD)/mrc_channel/final.def; then \
	    echo "partition unchanged: the moved component passed"; exit 1; fi
	@cmp $(FAULTS_BACKEND)/partition/final.def $(START_BUILD)/mrc_channel/final.def || true
