# Hand-off views of both levels

HANDOFF = build/handoff
VIEWS = build/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast

HANDOFF_LIBS = $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(VIEWS)/$(level)_$(mode)_$(corner).lib)))
HANDOFF_SDCS = $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level)_$(mode).sdc))
HANDOFF_LEF_mrc_channel = $(PARTITION)/mrc_channel.lef
HANDOFF_LEF_mrc_top = $(VIEWS)/mrc_top.lef

# The top's view times each partition instance by the partition's view of the same mode and corner
inner_view = $(if $(filter mrc_top,$(1)),$(VIEWS)/mrc_channel_$(2)_$(3).lib)

# $(call view_rules,LEVEL,MODE,CORNER)
define view_rules
$(VIEWS)/$(1)_$(2)_$(3).key: build/$(1)/6_final.odb $(call inner_view,$(1),$(2),$(3)) FORCE
	$$(call content_key,$$@,build/$(1)/6_final.odb build/$(1)/final_$(3).spef $$(BACKEND_LIB) flow/lib/handoff_views.tcl \
	    constraints/$(1).sdc $$(VIEW_LIBS_$(3)) $(call inner_view,$(1),$(2),$(3)))

$(VIEWS)/$(1)_$(2)_$(3).lib: $(VIEWS)/$(1)_$(2)_$(3).key
	@mkdir -p $(VIEWS)/logs
	$$(call flow_env,$(1)) MRC_MODE=$(2) VIEW_CORNER=$(3) VIEW_OUT=$$@ \
	    VIEW_LIBS="$$(VIEW_LIBS_$(3)) $(call inner_view,$(1),$(2),$(3))" \
	    $$(call pnr,flow/lib/handoff_views.tcl,$(VIEWS)/logs/$(1)_$(2)_$(3).log)
endef

# $(call sdc_rules,LEVEL,MODE)
define sdc_rules
$(VIEWS)/$(1)_$(2).sdc.key: build/$(1)/6_final.odb FORCE
	$$(call content_key,$$@,build/$(1)/6_final.odb build/$(1)/final_slow.spef build/$(1)/final_fast.spef $$(BACKEND_LIB) \
	    flow/lib/handoff_sdc.tcl constraints/$(1).sdc $$(LIBS_slow_$(1)) $$(LIBS_fast_$(1)))

$(VIEWS)/$(1)_$(2).sdc: $(VIEWS)/$(1)_$(2).sdc.key
	@mkdir -p $(VIEWS)/logs
	$$(call backend_env,$(1)) MRC_MODE=$(2) SDC_OUT=$$@ $$(call pnr,flow/lib/handoff_sdc.tcl,$(VIEWS)/logs/$(1)_$(2)_sdc.log)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view_rules,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_rules,$(level),$(mode)))))

$(VIEWS)/mrc_top.lef: build/mrc_top/6_final.odb flow/lib/handoff_lef.tcl
	@mkdir -p $(VIEWS)/logs
	$(call flow_env,mrc_top) LEF_OUT=$@ $(call pnr,flow/lib/handoff_lef.tcl,$(VIEWS)/logs/mrc_top_lef.log)

# NAME:SOURCE of every view of a level
handoff_files = $(1).gds:build/$(1)/final.gds $(1).lef:$(HANDOFF_LEF_$(1)) $(1).v:build/$(1)/final.v \
    $(1)_spares.tsv:$(SPARE_REPORTS)/$(1)_spares.tsv \
    $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef:build/$(1)/final_$(corner).spef) \
    $(foreach view,$(filter $(VIEWS)/$(1)_%,$(HANDOFF_LIBS) $(HANDOFF_SDCS)),$(notdir $(view)):$(view))

# The scan description reads the pin directions of the cells and SRAMs
SCAN_LEFS = $(CELL_LEF) $(SRAM_LEF)

handoff: layouts spare-lists $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_LEF_mrc_top)
	@rm -rf $(HANDOFF) && mkdir -p $(LEVELS:%=$(HANDOFF)/%)
	@for pair in $(foreach level,$(LEVELS),$(addprefix $(level)/,$(call handoff_files,$(level)))); do \
	    echo "handoff: $${pair%%:*} from $${pair#*:}"; cp $${pair#*:} $(HANDOFF)/$${pair%%:*} || exit 1; done
	python3 scripts/scan_description.py --level mrc_channel --netlist $(PARTITION)/final.v \
	    --chains $(PARTITION)/$(SCAN_TABLE) --spares $(SPARE_REPORTS)/mrc_channel_spares.tsv $(SCAN_LEFS:%=--lef %) \
	    --sdc $(VIEWS)/mrc_channel_shift.sdc $(call used_spares,mrc_channel) --out $(HANDOFF)/mrc_channel
	python3 scripts/scan_description.py --level mrc_top --netlist build/mrc_top/final.v --netlist $(PARTITION)/final.v \
	    $(SCAN_CHAINS:%=--chains %) $(foreach level,mrc_top mrc_channel,--spares $(SPARE_REPORTS)/$(level)_spares.tsv) \
	    $(SCAN_LEFS:%=--lef %) --sdc $(VIEWS)/mrc_top_shift.sdc $(call used_spares,mrc_top) --out $(HANDOFF)/mrc_top
	python3 scripts/check_views.py $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),\
	    --sdc $(HANDOFF)/$(level)/$(level)_$(mode).sdc))
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# Each view against its source, after make handoff. The GDS check needs the klayout module.
.PHONY: check-views check-views-fault
VIEWS_PYTHON = $(or $(PYTHON_EXE),python3)
view_checks = --level $(1) --def build/$(1)/final.def --netlist build/$(1)/final.v --lef $(HANDOFF)/$(1)/$(1).lef \
    --gds $(HANDOFF)/$(1)/$(1).gds --spares $(HANDOFF)/$(1)/$(1)_spares.tsv $(foreach view,$(filter $(VIEWS)/$(1)_%,$(HANDOFF_LIBS)),--lib $(HANDOFF)/$(1)/$(notdir $(view)))

check-views:
	@failed=0; $(foreach level,$(LEVELS),echo "check views: $(level)"; \
	    $(VIEWS_PYTHON) scripts/check_views.py $(call view_checks,$(level)) || failed=1;) \
	    exit $$failed

# Bad copies of the partition's views that the checks must refuse
VIEW_FAULTS = $(VIEWS)/faults
VIEW_FAULT_NAMES = lef size lib gds sdc scan
PARTITION_HANDOFF = $(HANDOFF)/mrc_channel

view_fault_input_lef = sed '/^  PIN scan_in\[0\]$$/,/^  END scan_in\[0\]$$/d' $(PARTITION_HANDOFF)/mrc_channel.lef
view_fault_input_size = awk '$$1 == "SIZE" { $$2 += 0.48 } { print }' $(PARTITION_HANDOFF)/mrc_channel.lef
view_fault_input_lib = sed 's/pin("scan_out\[0\]")/pin("scan_out[9]")/' $(PARTITION_HANDOFF)/mrc_channel_func_typ.lib
view_fault_input_gds = $(view_fault_input_size)
view_fault_input_sdc = cat constraints/mrc_channel.sdc
view_fault_input_scan = sed "0,/\.SCD([^s)][^)]*)/s//.SCD(1'b0)/" $(PARTITION_HANDOFF)/mrc_channel.v

view_fault_file_lef = mrc_channel.lef
view_fault_file_size = mrc_channel.lef
view_fault_file_lib = mrc_channel_func_typ.lib
view_fault_file_gds = mrc_channel.lef
view_fault_file_sdc = mrc_channel_func.sdc
view_fault_file_scan = mrc_channel.v

view_fault_about_lef = a LEF without the pin scan_in[0]
view_fault_about_size = a LEF 0.48 um wider than the die
view_fault_about_lib = a Liberty view with scan_out[0] renamed scan_out[9]
view_fault_about_gds = the GDS against a LEF 0.48 um wider
view_fault_about_sdc = the constraints as written by hand, which source a file on this machine
view_fault_about_scan = a netlist with one SCD tied low

view_fault_check_lef = $(VIEWS_PYTHON) scripts/check_views.py --level mrc_channel --def $(PARTITION)/final.def --lef $(1)
view_fault_check_size = $(view_fault_check_lef)
view_fault_check_lib = $(VIEWS_PYTHON) scripts/check_views.py --level mrc_channel --netlist $(PARTITION)/final.v --lib $(1)
view_fault_check_gds = $(view_fault_check_lef) --gds $(PARTITION_HANDOFF)/mrc_channel.gds
view_fault_check_sdc = $(VIEWS_PYTHON) scripts/check_views.py --sdc $(1)
view_fault_check_scan = python3 scripts/scan_description.py --level mrc_channel --netlist $(1) \
    --chains $(PARTITION)/$(SCAN_TABLE) --spares $(PARTITION_HANDOFF)/mrc_channel_spares.tsv $(SCAN_LEFS:%=--lef %) --sdc $(PARTITION_HANDOFF)/mrc_channel_shift.sdc \
    $(call used_spares,mrc_channel) --out $(VIEW_FAULTS)/scan

view_fault_message_lef = pin scan_in[0] is in the DEF, not in the LEF
view_fault_message_size = against the DEF's die
view_fault_message_lib = port scan_out[0] of the netlist is not in the view
view_fault_message_gds = against the LEF's SIZE
view_fault_message_sdc = names a path on this machine
view_fault_message_scan = which reaches no scan input

.PHONY: $(VIEW_FAULT_NAMES:%=view-fault-%)
check-views-fault: $(VIEW_FAULT_NAMES:%=view-fault-%)
	@echo "check views: all $(words $(VIEW_FAULT_NAMES)) bad copies are refused"

$(VIEW_FAULT_NAMES:%=view-fault-%): view-fault-%:
	@rm -rf $(VIEW_FAULTS)/$* && mkdir -p $(VIEW_FAULTS)/$*
	@$(view_fault_input_$*) > $(VIEW_FAULTS)/$*/$(view_fault_file_$*)
	@echo "check views: $(view_fault_about_$*)"
	@if $(call view_fault_check_$*,$(VIEW_FAULTS)/$*/$(view_fault_file_$*)) > $(VIEW_FAULTS)/$*/check.log 2>&1; then \
	    cat $(VIEW_FAULTS)/$*/check.log; echo "check views: $(view_fault_about_$*) passed"; exit 1; fi
	@grep -F "$(view_fault_message_$*)" $(VIEW_FAULTS)/$*/check.log || \
	    { cat $(VIEW_FAULTS)/$*/check.log; echo "check views: failed without '$(view_fault_message_$*)'"; exit 1; }
	@echo "check views: refused"
