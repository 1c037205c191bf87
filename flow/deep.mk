# Deep-alignment derivative

DEEP_PARTITION = build/mrc_channel_deep
DEEP_SRAM = $(SRAM_mrc_channel_deep)

# Corner views of each derivative level
LIBS_slow_mrc_channel_deep = $(call level_slow_libs,mrc_channel_deep)
LIBS_fast_mrc_channel_deep = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_DIR)/lib/$(DEEP_SRAM)_fast_1p32V_m55C.lib
LIBS_typ_mrc_channel_deep = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/$(DEEP_SRAM)_typ_1p20V_25C.lib
LIBS_slow_mrc_top_deep = $(SLOW_LIBS) $(DEEP_PARTITION)/mrc_channel_deep_slow.lib
LIBS_fast_mrc_top_deep = $(FAST_LIBS) $(DEEP_PARTITION)/mrc_channel_deep_fast.lib
DEEP_PARTITION_VIEWS = $(foreach corner,slow typ fast,$(DEEP_PARTITION)/mrc_channel_deep_$(corner).lib)

BACKEND_INPUTS_mrc_channel_deep = $(PLACE_INPUTS_mrc_channel_deep)
BACKEND_INPUTS_mrc_top_deep = $(DEEP_PARTITION)/mrc_channel_deep_slow.lib $(DEEP_PARTITION)/mrc_channel_deep_fast.lib \
    $(DEEP_PARTITION)/mrc_channel_deep.lef $(DEEP_PARTITION)/reports/clock_latency_slow.txt flow/lib/clock_trunk.tcl \
    $(PLACE_INPUTS_mrc_top_deep) flow/lib/partition_budgets.tcl flow/mrc_channel_deep/port_budgets.tsv

GDS_LEFS_mrc_channel_deep = $(TECH_LEF) $(CELL_LEF) $(call level_sram_lef,mrc_channel_deep)
GDS_LEFS_mrc_top_deep = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(DEEP_PARTITION)/mrc_channel_deep.lef
GDS_VIEWS_mrc_channel_deep = $(CELL_GDS) $(SRAM_DIR)/gds/$(DEEP_SRAM).gds
GDS_VIEWS_mrc_top_deep = $(DEEP_PARTITION)/final.gds $(CELL_GDS) $(SRAM_GDS)
build/mrc_top_deep/gds.key: $(DEEP_PARTITION)/final.gds

# The top is placed from the partition's abstract. DEEP_ABSTRACT=placed
# takes the one that the placement stage writes, so that the top can be
# placed before the partition is routed; otherwise the routed abstract is
# copied over it.
DEEP_ABSTRACT ?= routed
FLOORPLAN_INPUTS_mrc_top_deep = $(DEEP_PARTITION)/mrc_channel_deep.lef
build/mrc_top_deep/floorplan.key: $(DEEP_PARTITION)/mrc_channel_deep.lef
ifeq ($(DEEP_ABSTRACT),placed)
$(DEEP_PARTITION)/mrc_channel_deep.lef: $(DEEP_PARTITION)/3_place.odb ;
else
$(DEEP_PARTITION)/mrc_channel_deep.lef: $(DEEP_PARTITION)/6_final.odb FORCE
	@cmp -s $(DEEP_PARTITION)/6_final.lef $@ || { cp $(DEEP_PARTITION)/6_final.lef $@; echo "flow: $@ is the routed abstract"; }
endif

# Partition timing views, one run per corner
.PHONY: views-mrc_channel_deep
views-mrc_channel_deep: $(DEEP_PARTITION_VIEWS) $(DEEP_PARTITION)/mrc_channel_deep.lef

$(DEEP_PARTITION)/views.key: $(DEEP_PARTITION)/6_final.odb FORCE
	$(call content_key,$@,$(DEEP_PARTITION)/6_final.odb $(foreach corner,slow typ fast,$(DEEP_PARTITION)/final_$(corner).spef) \
	    $(BACKEND_LIB) flow/lib/backend_views.tcl constraints/mrc_channel_deep.sdc \
	    $(foreach corner,slow typ fast,$(LIBS_$(corner)_mrc_channel_deep)))

$(DEEP_PARTITION)/reports/clock_latency_slow.txt: $(DEEP_PARTITION)/mrc_channel_deep_slow.lib

$(DEEP_PARTITION)/mrc_channel_deep_%.lib: $(DEEP_PARTITION)/views.key
	$(call flow_env,mrc_channel_deep) MRC_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*_mrc_channel_deep)" \
	    $(call pnr,flow/lib/backend_views.tcl,$(DEEP_PARTITION)/logs/views_$*.log)

build/mrc_top_deep/cts.key: $(DEEP_PARTITION_VIEWS)

# The derivative top's supply feed points for sign-off, from its routed
# grid; make power-sources-deep renews the committed copy
build/mrc_top_deep/reports/power_sources.toml: build/mrc_top_deep/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def build/mrc_top_deep/final.def --out $@

.PHONY: power-sources-deep
power-sources-deep: build/mrc_top_deep/reports/power_sources.toml
	cp $< signoff/mrc_top_deep.power.toml

SIGNOFF_STEPS_deep = signoff-mrc_channel_deep signoff-mrc_top_deep flat-timing-deep clock-report-deep ir-sum-deep \
                     port-budgets-deep check-floorplan check-floorplan-deep-fault port-budgets-deep-fault

.PHONY: signoff-mrc_channel_deep signoff-mrc_top_deep
# The derivative is not released yet, so its listed misses may stand: its
# runs take the ordinary bars, where a pending row leaves the verdict open
DEEP_SIGNOFF_FLAGS ?=
signoff-mrc_channel_deep: $(LAYOUTS_deep)
	signoff run signoff/mrc_channel_deep.toml $(DEEP_SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/mrc_channel_deep

signoff-mrc_top_deep: $(LAYOUTS_deep)
	signoff run signoff/mrc_top_deep.toml $(DEEP_SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/mrc_top_deep

# Placed derivative partition against the RTL, with scan shifting held off
DEEP_EQUIVALENCE = $(CI)/equivalence-mrc_channel_deep
.PHONY: equivalence-mrc_channel_deep
equivalence-mrc_channel_deep: $(DEEP_PARTITION)/3_place.odb
	$(call equivalence,mrc_channel_deep,$(DEEP_PARTITION)/3_place.v,$(DEEP_EQUIVALENCE),clk_core,scan_en=0,scan_out,\
	    $(RTL_FILES_DEEP),$(LIBS_slow_mrc_channel_deep))

# Constraints of the placed derivative levels
.PHONY: early-channel-deep early-top-deep
early-channel-deep: $(DEEP_PARTITION)/3_place.odb
	signoff run signoff/mrc_channel_deep.toml --early $(DEEP_PARTITION)/3_place.def --out $(CI)/early-channel-deep

early-top-deep: build/mrc_top_deep/3_place.odb
	signoff run signoff/mrc_top_deep.toml --early build/mrc_top_deep/3_place.def --out $(CI)/early-top-deep

# The derivative's floorplans, beside the base's check-floorplan
.PHONY: check-floorplan-deep
check-floorplan-deep: $(DEEP_PARTITION)/3_place.odb build/mrc_top_deep/3_place.odb
	python3 scripts/check_floorplan.py $(PRODUCT_LEVELS_deep:%=build/%)

# Faulty copies of the derivative partition that its placement stage and
# the equivalence check must refuse, as the base's
DEEP_FAULTS = $(CI)/faults-deep
DEEP_FLOW_FAULTS = unmatched unconstrained macro supply

.PHONY: check-flow-faults-deep $(DEEP_FLOW_FAULTS:%=fault-deep-%) fault-deep-netlist
check-flow-faults-deep: $(DEEP_FLOW_FAULTS:%=fault-deep-%) fault-deep-netlist

$(DEEP_FLOW_FAULTS:%=fault-deep-%): fault-deep-%: $(DEEP_PARTITION)/2_pdn.odb
	@rm -rf $(DEEP_FAULTS)/$* && mkdir -p $(DEEP_FAULTS)/$*
	@cp $(DEEP_PARTITION)/2_pdn.odb $(DEEP_FAULTS)/$*/
	@$(or $(fault_sdc_$*),cat) constraints/mrc_channel_deep.sdc > $(DEEP_FAULTS)/$*/mrc_channel_deep.sdc
	@! $(if $(fault_sdc_$*),cmp -s constraints/mrc_channel_deep.sdc $(DEEP_FAULTS)/$*/mrc_channel_deep.sdc,false) \
	    || { echo "faults: the $* copy of the constraints is unchanged"; exit 1; }
	@$(if $(filter macro supply,$*),FAULT=$* FAULT_DB=$(DEEP_FAULTS)/$*/2_pdn.odb \
	    $(call pnr,scripts/flow_faults.tcl,$(DEEP_FAULTS)/$*/fault.log) > /dev/null && grep '^fault:' $(DEEP_FAULTS)/$*/fault.log)
	@echo "faults: placing the derivative partition with the $* fault"
	@if $(call flow_env,mrc_channel_deep) FLOW_BUILD=$(DEEP_FAULTS)/$* FLOW_SDC=$(DEEP_FAULTS)/$*/mrc_channel_deep.sdc \
	    $(call pnr,flow/mrc_channel_deep/place.tcl,$(DEEP_FAULTS)/$*/place.log) > /dev/null 2>&1; then \
	    echo "faults: the placement stage passed with the $* fault"; exit 1; fi
	@grep -F "$(fault_message_$*)" $(DEEP_FAULTS)/$*/place.log
	@echo "faults: $* stops the derivative's placement stage"

fault-deep-netlist: $(DEEP_PARTITION)/3_place.odb
	@mkdir -p $(DEEP_FAULTS)/netlist
	@sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(DEEP_PARTITION)/3_place.v > $(DEEP_FAULTS)/netlist/3_place.v
	@! cmp -s $(DEEP_PARTITION)/3_place.v $(DEEP_FAULTS)/netlist/3_place.v || { echo "faults: the netlist copy is unchanged"; exit 1; }
	@echo "faults: proving a derivative netlist with an AND turned into an OR"
	@if $(call equivalence,mrc_channel_deep,$(DEEP_FAULTS)/netlist/3_place.v,$(DEEP_FAULTS)/netlist/check,clk_core,scan_en=0,scan_out,\
	    $(RTL_FILES_DEEP),$(LIBS_slow_mrc_channel_deep)) > $(DEEP_FAULTS)/netlist/check.log 2>&1; then \
	    echo "faults: the equivalence check passed a changed netlist"; exit 1; fi
	@grep -F "not proven (exit 1)" $(DEEP_FAULTS)/netlist/check.log
	@echo "faults: the changed netlist is refused"

# Spare plans of the derivative's levels (make spare-plans PRODUCT=deep)
SPARE_COVER_mrc_channel_deep = logic
SPARE_COVER_mrc_top_deep = rows
SPARE_LEFS_mrc_channel_deep = $(CELL_LEF) $(call level_sram_lef,mrc_channel_deep)
SPARE_LEFS_mrc_top_deep = $(CELL_LEF) $(SRAM_LEF) $(DEEP_PARTITION)/mrc_channel_deep.lef

# Flat timing of the derivative: both final netlists, the partition linked
# four times with the SPEF of its corner, func and shift, slow and fast
DEEP_FLAT = $(BACKEND)/flat
DEEP_FLAT_LIBS_slow = $(SLOW_LIBS) $(SRAM_DIR)/lib/$(DEEP_SRAM)_slow_1p08V_125C.lib
DEEP_FLAT_LIBS_fast = $(FAST_LIBS) $(SRAM_DIR)/lib/$(DEEP_SRAM)_fast_1p32V_m55C.lib
.PHONY: flat-timing-deep port-budgets-deep
flat-timing-deep: $(LAYOUTS_deep)
	@mkdir -p $(DEEP_FLAT)
	@for run in $(FLAT_RUNS); do mode=$${run%_*}; corner=$${run#*_}; \
	    libs="$(DEEP_FLAT_LIBS_slow)"; [ $$corner = fast ] && libs="$(DEEP_FLAT_LIBS_fast)"; \
	    echo "flat timing: $$mode at the $$corner corner"; \
	    clocks=""; [ $$mode = func ] && clocks=$(DEEP_FLAT)/clocks_$$corner.tsv; \
	    env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(DEEP_FLAT)/$$run FLAT_LIBS="$$libs" \
	    FLAT_PARTITION=mrc_channel_deep FLAT_TOP=mrc_top_deep $${clocks:+FLAT_CLOCKS=$$clocks} \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(DEEP_FLAT)/$$run.log 2>&1 \
	    || { tail -5 $(DEEP_FLAT)/$$run.log; exit 1; }; done
	@cat $(FLAT_RUNS:%=$(DEEP_FLAT)/%.summary)
	@awk '$$4 < 0 || $$7 < 0 { bad = 1; print "flat timing: " $$1 " " $$2 " misses" } END { exit bad }' \
	    $(FLAT_RUNS:%=$(DEEP_FLAT)/%.summary)
	@echo "flat timing: every mode and corner meets"

# Clock report and IR sum of the derivative, as the base's
.PHONY: clock-report-deep ir-sum-deep
clock-report-deep: flat-timing-deep
	MRC_PARTITION=mrc_channel_deep python3 scripts/clock_report.py $(foreach corner,$(FLAT_CORNERS),--arrivals $(corner)=$(DEEP_FLAT)/clocks_$(corner).tsv) \
	    $(foreach level,$(PRODUCT_LEVELS_deep),--summary $(level)=build/$(level)/reports/6_final.summary.txt) \
	    $(foreach level,$(PRODUCT_LEVELS_deep),--netlist build/$(level)/final.v) \
	    $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF) $(SRAM_DIR)/lef/$(DEEP_SRAM).lef) \
	    $(foreach level,$(PRODUCT_LEVELS_deep),--power $(level)=build/signoff/$(level)/power/instances.tsv) \
	    --clock-power-limit mrc_top_deep=$(CLOCK_POWER_LIMIT_MW) --out $(BACKEND)/clock_report.txt

ir-sum-deep:
	python3 scripts/ir_sum.py --limit 3.0 $(foreach level,$(PRODUCT_LEVELS_deep),--run $(level)=build/signoff/$(level)) \
	    --out $(BACKEND)/ir_sum.txt

# Time outside each partition port in flat timing, at each corner, from
# which the partition's budgets are derived
port-budgets-deep: $(LAYOUTS_deep)
	@mkdir -p $(BACKEND)
	@for corner in slow fast; do libs="$(DEEP_FLAT_LIBS_slow)"; [ $$corner = fast ] && libs="$(DEEP_FLAT_LIBS_fast)"; \
	    BUDGET_CORNER=$$corner BUDGET_LIBS="$$libs" BUDGET_OUT=$(BACKEND)/port_budgets_$$corner.tsv \
	    BUDGET_PARTITION=mrc_channel_deep BUDGET_TOP=mrc_top_deep \
	    sta -no_init -no_splash -exit scripts/port_budgets.tcl > $(BACKEND)/port_budgets_$$corner.log 2>&1 \
	    || { tail -5 $(BACKEND)/port_budgets_$$corner.log; exit 1; }; done
	python3 scripts/port_budgets.py --budgets flow/mrc_channel_deep/port_budgets.tsv \
	    $(BACKEND)/port_budgets_slow.tsv $(BACKEND)/port_budgets_fast.tsv

# The check must refuse the derivative's top with its east column and SRAM
# stack one site further east, a centre channel of 25.44 um
DEEP_FLOORPLAN_FAULT = build/faults/floorplan-deep
.PHONY: check-floorplan-deep-fault
check-floorplan-deep-fault: build/mrc_top_deep/3_place.odb
	@rm -rf $(DEEP_FLOORPLAN_FAULT) && mkdir -p $(DEEP_FLOORPLAN_FAULT)/mrc_top_deep/reports
	@cp build/mrc_top_deep/reports/floorplan.txt $(DEEP_FLOORPLAN_FAULT)/mrc_top_deep/reports/
	@awk '$$1 == "-" && ($$2 ~ /^($(floorplan_fault_moved))$$/ || $$3 == "$(floorplan_fault_sram)") && /\+ FIXED \(/ \
	    { $$(NF - 4) += 480; $$0 = "    " $$0 } { print }' build/mrc_top_deep/3_place.def > $(DEEP_FLOORPLAN_FAULT)/mrc_top_deep/3_place.def
	@test "$$(diff build/mrc_top_deep/3_place.def $(DEEP_FLOORPLAN_FAULT)/mrc_top_deep/3_place.def | grep -c '^>')" = 4 \
	    || { echo "floorplan fault: the copy does not move exactly the two east partitions and the two SRAMs"; exit 1; }
	@echo "floorplan fault: the derivative top's placement with u_channel1, u_channel3 and the SRAM stack moved 0.48 um east"
	@if python3 scripts/check_floorplan.py $(DEEP_FLOORPLAN_FAULT)/mrc_top_deep > $(DEEP_FLOORPLAN_FAULT)/check.log; then \
	    cat $(DEEP_FLOORPLAN_FAULT)/check.log; echo "floorplan fault: the wider channel passed"; exit 1; fi
	@grep -E "^FAIL partitions: .*the centre channel is 25\.44 um" $(DEEP_FLOORPLAN_FAULT)/check.log
	@test "$$(grep -c '^FAIL' $(DEEP_FLOORPLAN_FAULT)/check.log)" = 1 \
	    || { cat $(DEEP_FLOORPLAN_FAULT)/check.log; echo "floorplan fault: another rule failed too"; exit 1; }
	@echo "floorplan fault: refused"

# A budget table with stat's budget 0.4 ns under the measured time outside
# must fail the derivative's port budgets
.PHONY: port-budgets-deep-fault
port-budgets-deep-fault:
	@mkdir -p $(BACKEND)/faults/budgets
	@test -s $(BACKEND)/port_budgets_slow.tsv || { echo "port budgets: run make port-budgets-deep first"; exit 1; }
	@late=$$(awk -F '\t' '$$2 ~ /^stat\[/ && $$5 > worst { worst = $$5 } END { printf "%.1f", worst - 0.35 }' $(BACKEND)/port_budgets_slow.tsv); \
	    awk -F '\t' -v OFS='\t' -v late=$$late '$$1 == "stat" { $$2 = late; done = 1 } { print } END { exit !done }' \
	    flow/mrc_channel_deep/port_budgets.tsv > $(BACKEND)/faults/budgets/port_budgets.tsv \
	    || { echo "port budgets: no stat budget in the table"; exit 1; }; echo "port budgets: stat's budget at $$late ns"
	@if python3 scripts/port_budgets.py --budgets $(BACKEND)/faults/budgets/port_budgets.tsv $(BACKEND)/port_budgets_slow.tsv \
	    $(BACKEND)/port_budgets_fast.tsv > $(BACKEND)/faults/budgets/check.log; then echo "port budgets: the short budget passed"; exit 1; fi
	@grep "stat takes" $(BACKEND)/faults/budgets/check.log
