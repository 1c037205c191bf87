# Functional ECO of release 1.1 on the routed layouts of release 1.0

START_RELEASE = 1.0
START_COMMIT = eefdd87
START = build/release-$(START_RELEASE)
START_BUILD = $(START)/build
# The release run built at eight threads, and a layout repeats exactly only
# at the same count
START_THREADS = 8
ECO_PREFIX = eco11_
ECO_LIBS = $(SLOW_LIBS) $(START_BUILD)/mrc_channel/mrc_channel_slow.lib

# The start layouts, built by the release's own sources and checked against
# the release run's checksums
$(START)/source.key:
	rm -rf $(START) && mkdir -p $(START)
	git archive $(START_COMMIT) | tar -x -C $(START)
	echo $(START_COMMIT) > $@

$(START)/layouts.key: $(START)/source.key eco/release-$(START_RELEASE).md5
	$(MAKE) -C $(START) layouts THREADS=$(START_THREADS)
	cd $(START_BUILD) && md5sum -c $(CURDIR)/eco/release-$(START_RELEASE).md5
	cp eco/release-$(START_RELEASE).md5 $@

.PHONY: start-layouts
start-layouts: $(START)/layouts.key

# $(call eco_rules,LEVEL)
define eco_rules
.PHONY: eco-patch-$(1)
eco-patch-$(1): build/$(1)/eco/patch.tcl

# The patch: the changed registers' cones from the new netlist. The
# committed copy must be the one that the flow makes.
build/$(1)/eco/patch.key: build/$(1)/synth.v $(START)/layouts.key FORCE
	$$(call content_key,$$@,build/$(1)/synth.v build/$(1)/synth_registers.tsv scripts/eco_patch.py $$(ECO_LIBS) \
	    $$(START_BUILD)/$(1)/synth_registers.tsv $$(START_BUILD)/$(1)/final.v,$$(ECO_PREFIX))

build/$(1)/eco/patch.tcl: build/$(1)/eco/patch.key
	python3 scripts/eco_patch.py --level $(1) --new build/$(1)/synth.v --new-record build/$(1)/synth_registers.tsv \
	    --old-record $$(START_BUILD)/$(1)/synth_registers.tsv \
	    --start $$(START_BUILD)/$(1)/final.v $$(ECO_LIBS:%=--liberty %) --prefix $$(ECO_PREFIX) --ignore "port scan_out*" \
	    --out $$@ --summary build/$(1)/eco/summary.txt --layout-record build/$(1)/eco/layout_registers.tsv \
	    > build/$(1)/eco/patch.log
	@grep -v "^eco patch: changed" build/$(1)/eco/patch.log

build/$(1)/eco/patch.checked: build/$(1)/eco/patch.tcl eco/$(1).patch.tcl
	@cmp -s $$^ || { echo "eco: the committed eco/$(1).patch.tcl differs from the flow's; make eco-files renews it"; exit 1; }
	@touch $$@

build/$(1)/feco.key: build/$(1)/eco/patch.checked FORCE
	$$(call content_key,$$@,build/$(1)/eco/patch.tcl $$(START_BUILD)/$(1)/6_final.odb $$(BACKEND_LIB) flow/lib/functional_eco.tcl \
	    flow/$(1)/setup.tcl flow/$(1)/feco.tcl constraints/$(1).sdc $$(BACKEND_INPUTS_$(1)),$$(DONT_USE_CELLS))

build/$(1)/6_final.odb: build/$(1)/feco.key
	ECO_START=$$(START_BUILD)/$(1)/6_final.odb ECO_PATCH=build/$(1)/eco/patch.tcl ECO_START_DEF=$$(START_BUILD)/$(1)/final.def \
	    $$(call backend_env,$(1)) $$(call pnr,flow/$(1)/feco.tcl,build/$(1)/logs/6_final.log)
	$$(call eco_verify,$(1),build/$(1)/final.v) > build/$(1)/eco/verify.log || { tail -5 build/$(1)/eco/verify.log; exit 1; }
	@tail -1 build/$(1)/eco/verify.log
	@cp $$(START_BUILD)/$(1)/reports/scan_chains.tsv build/$(1)/eco/scan_chains.tsv
	@echo "eco: the scan chains are release $$(START_RELEASE)'s, since the patch changes no flop"
endef

# $(call eco_verify,LEVEL,NETLIST): the patched netlist against the new one,
# on other random vectors than the patch's; sign-off's equivalence check
# is the proof
eco_verify = python3 scripts/eco_verify.py --level $(1) --new build/$(1)/synth.v --new-record build/$(1)/synth_registers.tsv \
    --layout $(2) --layout-record $(START_BUILD)/$(1)/synth_registers.tsv $(ECO_LIBS:%=--liberty %) --ignore "port scan_out*"

# The start layout's own netlist must fail that comparison
.PHONY: eco-verify-fault
eco-verify-fault: $(START)/layouts.key
	@mkdir -p build/faults
	@echo "eco verify: release $(START_RELEASE)'s partition netlist against the new netlist"
	@if $(call eco_verify,mrc_channel,$(START_BUILD)/mrc_channel/final.v) > build/faults/eco_verify.log; then \
	    echo "eco verify: the unpatched netlist passed"; exit 1; fi
	@grep -m1 "differs" build/faults/eco_verify.log
	@echo "eco verify: the unpatched netlist fails"

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Renew the committed patches, their summaries and the frozen checks' lists
# from the flow's
.PHONY: eco-files
eco-files: $(foreach level,$(LEVELS),build/$(level)/eco/patch.tcl)
	$(foreach level,$(LEVELS),cp build/$(level)/eco/patch.tcl eco/$(level).patch.tcl;)
	$(foreach level,$(LEVELS),{ cat build/$(level)/eco/summary.txt; test ! -f build/$(level)/logs/6_final.log || \
	    grep "^flow $(level): " build/$(level)/logs/6_final.log; } > eco/$(level).summary.txt;)
	$(foreach level,$(LEVELS),test ! -f build/$(level)/eco/frozen.toml || cp build/$(level)/eco/frozen.toml signoff/$(level).frozen.toml;)
