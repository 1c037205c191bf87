# Clock tree, routing, finishing, views and sign-off targets

# The scan table of each level, which the placement stage writes
SCAN_TABLE = reports/scan_chains.tsv

CORNER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/$(SRAM)_$(2).lib
FAST_LIBS = $(call CORNER_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)
TYP_LIBS = $(call CORNER_LIBS,typ_1p20V_25C,typ_1p20V_25C)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

# The top times the partition by its own views
PARTITION = build/mrc_channel
PARTITION_VIEWS = $(foreach corner,slow typ fast,$(PARTITION)/mrc_channel_$(corner).lib)
LIBS_slow_mrc_channel = $(SLOW_LIBS)
LIBS_fast_mrc_channel = $(FAST_LIBS)
LIBS_slow_mrc_top = $(SLOW_LIBS) $(PARTITION)/mrc_channel_slow.lib
LIBS_fast_mrc_top = $(FAST_LIBS) $(PARTITION)/mrc_channel_fast.lib
BACKEND_INPUTS_mrc_channel = $(PLACE_INPUTS_mrc_channel) flow/lib/sram_clock.tcl
BACKEND_INPUTS_mrc_top = $(PARTITION)/mrc_channel_slow.lib $(PARTITION)/mrc_channel_fast.lib $(PARTITION)/mrc_channel.lef \
    $(PARTITION)/reports/clock_latency_slow.txt flow/lib/clock_trunk.tcl $(PLACE_INPUTS_mrc_top) \
    flow/lib/partition_budgets.tcl flow/mrc_channel/port_budgets.tsv

PNR_HOOKS = tools/hooks
BACKEND_LIB = flow/lib/common.tcl flow/lib/backend_common.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
backend_env = $(call flow_env,$(1)) SLOW_LIBS="$(LIBS_slow_$(1))" FAST_LIBS="$(LIBS_fast_$(1))" PNR_HOOKS=$(PNR_HOOKS)

# GDS merge
GDS_SCRIPT = flow/lib/backend_gds.py
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
GDS_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_LEFS_mrc_channel = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
GDS_LEFS_mrc_top = $(GDS_LEFS_mrc_channel) $(PARTITION)/mrc_channel.lef
GDS_VIEWS_mrc_channel = $(CELL_GDS) $(SRAM_GDS)
GDS_VIEWS_mrc_top = $(PARTITION)/final.gds $(CELL_GDS) $(SRAM_GDS)

# $(call backend_stage,LEVEL,NAME,SCRIPT,INPUT,OUTPUT)
define backend_stage
build/$(1)/$(2).key: build/$(1)/$(4).odb FORCE
	$$(call content_key,$$@,build/$(1)/$(4).odb $$(BACKEND_LIB) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl \
	    constraints/$(1).sdc $$(BACKEND_INPUTS_$(1)),$$(DONT_USE_CELLS))

build/$(1)/$(5).odb: build/$(1)/$(2).key
	$$(call backend_env,$(1)) $$(call pnr,flow/$(1)/$(3).tcl,build/$(1)/logs/$(5).log)
endef

define backend_rules
.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_2_route.odb
eco-$(1): build/$(1)/5_3_eco.odb
finish-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/final.gds

$(call backend_stage,$(1),cts,cts,3_place,4_cts)
$(call backend_stage,$(1),route,route,4_cts,5_2_route)
$(call backend_stage,$(1),eco,eco,5_2_route,5_3_eco)
$(call backend_stage,$(1),finish,finish,5_3_eco,6_final)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.sdc $(foreach corner,slow typ fast,build/$(1)/final_$(corner).spef): build/$(1)/6_final.odb

build/$(1)/gds.key: build/$(1)/6_final.odb FORCE
	$$(call content_key,$$@,build/$(1)/final.def $$(GDS_SCRIPT) $$(GDS_LEFS_$(1)) $$(GDS_VIEWS_$(1)))

build/$(1)/final.gds: build/$(1)/gds.key
	@rm -f $$@
	klayout -zz -rd lyt=$$(PLATFORM_DIR)/sg13g2.lyt -rd def_in=build/$(1)/final.def \
	    -rd lefs="$$(GDS_LEFS_$(1))" -rd gds_in="$$(GDS_VIEWS_$(1))" -rd top=$(1) \
	    -rd 'allow_empty_cells=$$(GDS_EMPTY_CELLS)' -rd out=$$@ -r $$(GDS_SCRIPT) \
	    > build/$(1)/logs/gds.log 2>&1 || { cat build/$(1)/logs/gds.log; exit 1; }
	@grep '^gds:' build/$(1)/logs/gds.log
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call backend_rules,$(level))))

# Partition abstract and timing views, one session per corner
.PHONY: views-mrc_channel
views-mrc_channel: $(PARTITION_VIEWS) $(PARTITION)/mrc_channel.lef

# The placement stage writes an abstract of the same name, so the routed one
# is copied over it whenever their content differs
$(PARTITION)/mrc_channel.lef: $(PARTITION)/6_final.odb FORCE
	@cmp -s $(PARTITION)/6_final.lef $@ || { cp $(PARTITION)/6_final.lef $@; echo "flow: $@ is the routed abstract"; }

$(PARTITION)/views.key: $(PARTITION)/6_final.odb FORCE
	$(call content_key,$@,$(PARTITION)/6_final.odb $(foreach corner,slow typ fast,$(PARTITION)/final_$(corner).spef) $(BACKEND_LIB) flow/lib/backend_views.tcl \
	    constraints/mrc_channel.sdc $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

$(PARTITION)/reports/clock_latency_slow.txt: $(PARTITION)/mrc_channel_slow.lib

$(PARTITION)/mrc_channel_%.lib: $(PARTITION)/views.key
	$(call flow_env,mrc_channel) MRC_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    $(call pnr,flow/lib/backend_views.tcl,$(PARTITION)/logs/views_$*.log)

# The top is placed from the routed partition's abstract
build/mrc_top/floorplan.key: $(PARTITION)/mrc_channel.lef
build/mrc_top/cts.key: $(PARTITION_VIEWS)

# Sign-off of both levels and the project's own checks across them
BACKEND = build/backend$(if $(filter deep,$(PRODUCT)),/deep)
FLAT = $(BACKEND)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/$(SRAM).v
SCAN_CHAINS = build/mrc_top/$(SCAN_TABLE) $(PARTITION)/$(SCAN_TABLE)
SIGNOFF_STEPS_base = base-unchanged signoff-mrc_channel signoff-mrc_top flat-timing clock-report port-budgets path-classes power-table ir-sum \
                scan-shift reset-unload exception-report spare-distance check-outline check-floorplan \
                handoff check-views check-faults-backend
SIGNOFF_STEPS = $(SIGNOFF_STEPS_$(or $(PRODUCT),base))

.PHONY: signoff $(SIGNOFF_STEPS) layouts path-classes port-budgets port-budgets-fault scan-shift-fault scan-shift-gate-fault clock-report-fault clock-power-fault sram-offset-fault \
        ir-sum-fault flat-timing-fault
LAYOUTS_base = gds-mrc_channel views-mrc_channel gds-mrc_top build/mrc_top/reports/power_sources.toml
LAYOUTS_deep = gds-mrc_channel_deep views-mrc_channel_deep gds-mrc_top_deep build/mrc_top_deep/reports/power_sources.toml
layouts: $(LAYOUTS_$(or $(PRODUCT),base))

# The top's supply feed points for sign-off, from its routed grid. Sign-off
# compares them with the committed copy, which `make power-sources` renews.
build/mrc_top/reports/power_sources.toml: build/mrc_top/final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def build/mrc_top/final.def --out $@

.PHONY: power-sources
power-sources: build/mrc_top/reports/power_sources.toml
	cp $< signoff/mrc_top.power.toml

# Every step runs even when one before it fails. Without PRODUCT both
# products are signed off, the base first.
ifeq ($(PRODUCT),)
signoff:
	@failed=""; for product in $(PRODUCTS); do \
	    echo "signoff: product $$product"; \
	    $(MAKE) --no-print-directory signoff PRODUCT=$$product || failed="$$failed $$product"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed products:$$failed"; exit 1; fi; echo "signoff: both products passed"
else
signoff: layouts
	@mkdir -p $(BACKEND) && rm -f $(BACKEND)/signoff_summary.txt
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	    printf 'signoff: %-20s %s\n' $$step $$result | tee -a $(BACKEND)/signoff_summary.txt; \
	done; \
	cat $(BACKEND)/signoff_summary.txt; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: all steps passed"
endif

# The top's run reads the partition's verdict, so the partition goes first.
# Both run under the release bars, where nothing may be open.
SIGNOFF_FLAGS ?= --release
signoff-mrc_channel: layouts
	signoff run signoff/mrc_channel.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/mrc_channel

signoff-mrc_top: layouts
	signoff run signoff/mrc_top.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/mrc_top

# Flat timing: both final netlists, the partition linked four times
flat-timing: layouts
	@$(MAKE) --no-print-directory -j2 $(FLAT_RUNS:%=$(FLAT)/%.summary)
	@cat $(FLAT_RUNS:%=$(FLAT)/%.summary)
	@awk '$$4 < 0 || $$7 < 0 { bad = 1; print "flat timing: " $$1 " " $$2 " misses" } END { exit bad }' \
	    $(FLAT_RUNS:%=$(FLAT)/%.summary)
	@echo "flat timing: every mode and corner meets"

$(FLAT)/%.summary: FORCE
	@mkdir -p $(FLAT) && rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT)/$* \
	    FLAT_LIBS="$(if $(filter %_fast,$*),$(FAST_LIBS),$(SLOW_LIBS))" \
	    $(if $(filter func_%,$*),FLAT_CLOCKS=$(FLAT)/clocks_$(word 2,$(subst _, ,$*)).tsv) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || { tail -5 $(FLAT)/$*.log; exit 1; }
	@tail -1 $(FLAT)/$*.log

# Worst setup path of each path class at each level, slow corner, func
path-classes: layouts
	@mkdir -p $(BACKEND)
	$(foreach level,$(LEVELS),CLASS_LEVEL=$(level) CLASS_BUILD=build CLASS_OUT=$(BACKEND)/path_classes_$(level).txt \
	    CLASS_LIBS="$(SLOW_LIBS)" sta -no_init -no_splash -exit scripts/path_classes.tcl > $(BACKEND)/path_classes_$(level).log 2>&1 \
	    || { tail -5 $(BACKEND)/path_classes_$(level).log; exit 1; };)
	@cat $(foreach level,$(LEVELS),$(BACKEND)/path_classes_$(level).txt)

# Partition port budgets measured in flat timing, at each corner
port-budgets: layouts
	@mkdir -p $(BACKEND)
	BUDGET_CORNER=slow BUDGET_LIBS="$(SLOW_LIBS)" BUDGET_OUT=$(BACKEND)/port_budgets_slow.tsv \
	    sta -no_init -no_splash -exit scripts/port_budgets.tcl > $(BACKEND)/port_budgets_slow.log 2>&1
	BUDGET_CORNER=fast BUDGET_LIBS="$(FAST_LIBS)" BUDGET_OUT=$(BACKEND)/port_budgets_fast.tsv \
	    sta -no_init -no_splash -exit scripts/port_budgets.tcl > $(BACKEND)/port_budgets_fast.log 2>&1
	python3 scripts/port_budgets.py $(BACKEND)/port_budgets_slow.tsv $(BACKEND)/port_budgets_fast.tsv

# rst_n taking 3.5 ns outside must break its budget of 3.4 ns
port-budgets-fault:
	@mkdir -p $(FAULTS_BACKEND)/budgets
	@test -s $(BACKEND)/port_budgets_slow.tsv || { echo "port budgets: run make port-budgets first"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$2 == "rst_n" { $$5 = 3.5; done = 1 } { print } END { exit !done }' \
	    $(BACKEND)/port_budgets_slow.tsv > $(FAULTS_BACKEND)/budgets/port_budgets_slow.tsv \
	    || { echo "port budgets: no rst_n in the measurements"; exit 1; }
	@echo "port budgets: rst_n at 3.5 ns outside"
	@if python3 scripts/port_budgets.py $(FAULTS_BACKEND)/budgets/port_budgets_slow.tsv $(BACKEND)/port_budgets_fast.tsv \
	    > $(FAULTS_BACKEND)/budgets/check.log; then echo "port budgets: the late reset passed"; exit 1; fi
	@grep "rst_n takes" $(FAULTS_BACKEND)/budgets/check.log

# Clock networks of both levels, traced in the netlists and priced from
# sign-off's power reports, with the most that the top's own may draw
CLOCK_POWER_LIMIT_MW = 3.5
CLOCK_NETWORK_ARGS = $(foreach level,$(LEVELS),--netlist build/$(level)/final.v) $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEF))
CLOCK_POWER_ARGS = $(foreach level,$(LEVELS),--power $(level)=build/signoff/$(level)/power/instances.tsv) \
    --clock-power-limit mrc_top=$(CLOCK_POWER_LIMIT_MW)
# The partition's SRAMs are clocked ahead of their read registers
SRAM_OFFSET_ARGS = --sram-offset u_align_buffer.u_bank0.u_macro=u_align_buffer.read_word0 \
    --sram-offset u_align_buffer.u_bank1.u_macro=u_align_buffer.read_word1 --sram-offset-range 0.10,0.25

clock-report: flat-timing
	python3 scripts/clock_report.py $(foreach corner,$(FLAT_CORNERS),--arrivals $(corner)=$(FLAT)/clocks_$(corner).tsv) \
	    $(foreach level,$(LEVELS),--summary $(level)=build/$(level)/reports/6_final.summary.txt) \
	    $(CLOCK_NETWORK_ARGS) $(CLOCK_POWER_ARGS) $(SRAM_OFFSET_ARGS) --out $(BACKEND)/clock_report.txt

ir-sum:
	python3 scripts/ir_sum.py --limit 3.0 $(foreach level,$(LEVELS),--run $(level)=build/signoff/$(level)) --out $(BACKEND)/ir_sum.txt

# Scan shift through every chain of both routed netlists, with each clock
# gate's GATE input held at 0 so that scan_en alone opens the gates
scan-shift: layouts
	@test -n "$(SIM_CMD)" || { echo "scan shift: no simulator, SIM_CMD is not set"; exit 1; }
	python3 scripts/scan_shift.py --level mrc_channel --netlist $(PARTITION)/final.v \
	    --chains $(PARTITION)/$(SCAN_TABLE) --models "$(SIM_MODELS)" --gate-low GATE \
	    --simulator "$(SIM_CMD)" --out $(BACKEND)/scan/mrc_channel
	python3 scripts/scan_shift.py --level mrc_top --netlist build/mrc_top/final.v --netlist $(PARTITION)/final.v \
	    $(SCAN_CHAINS:%=--chains %) --models "$(SIM_MODELS)" --gate-low GATE --simulator "$(SIM_CMD)" \
	    --out $(BACKEND)/scan/mrc_top

# A partition netlist with one scan input tied low must fail the shift
scan-shift-fault: layouts
	@test -n "$(SIM_CMD)" || { echo "scan shift: no simulator, SIM_CMD is not set"; exit 1; }
	@mkdir -p $(BACKEND)/scan/fault
	@sed "0,/\.SCD([^s)][^)]*)/s//.SCD(1'b0)/" $(PARTITION)/final.v > $(BACKEND)/scan/fault/final.v
	@echo "scan shift: a partition netlist with one SCD tied low"
	@if python3 scripts/scan_shift.py --level mrc_channel --netlist $(BACKEND)/scan/fault/final.v \
	    --chains $(PARTITION)/$(SCAN_TABLE) --models "$(SIM_MODELS)" \
	    --simulator "$(SIM_CMD)" --out $(BACKEND)/scan/fault; then \
	    echo "scan shift: the broken chain passed"; exit 1; fi
	@grep -q BROKEN $(BACKEND)/scan/fault/scan_shift.log
	@echo "scan shift: the broken chain is found"

# With SCE held at 0 as well, no gate opens and the gated flops must break
# their chains
scan-shift-gate-fault: layouts
	@test -n "$(SIM_CMD)" || { echo "scan shift: no simulator, SIM_CMD is not set"; exit 1; }
	@echo "scan shift: the partition with GATE and SCE of every clock gate held at 0"
	@if python3 scripts/scan_shift.py --level mrc_channel --netlist $(PARTITION)/final.v \
	    --chains $(PARTITION)/$(SCAN_TABLE) --models "$(SIM_MODELS)" --gate-low GATE --gate-low SCE \
	    --simulator "$(SIM_CMD)" --out $(BACKEND)/scan/gate_fault; then \
	    echo "scan shift: the closed gates passed"; exit 1; fi
	@grep "chain .* BROKEN" $(BACKEND)/scan/gate_fault/scan_shift.log
	@echo "scan shift: the closed gates are found"

# Release 2.0's partition (synthesized netlist, final DEF and GDS, abstract
# and timing views), which later releases keep byte for byte: the checksums
# of release run R11's build
BASE_RELEASE_SUMS = flow/release-2.0.md5
.PHONY: base-unchanged base-unchanged-fault
base-unchanged: layouts
	cd build && md5sum -c $(CURDIR)/$(BASE_RELEASE_SUMS)

# A list with one digit of the partition's GDS checksum changed must fail
base-unchanged-fault:
	@mkdir -p $(FAULTS_BACKEND)
	@awk '$$2 == "mrc_channel/final.gds" { $$1 = substr($$1, 1, 31) (substr($$1, 32, 1) == "0" ? "1" : "0"); $$0 = $$1 "  " $$2 } \
	    { print }' $(BASE_RELEASE_SUMS) > $(FAULTS_BACKEND)/release.md5
	@test "$$(diff $(BASE_RELEASE_SUMS) $(FAULTS_BACKEND)/release.md5 | grep -c '^>')" = 1 \
	    || { echo "base unchanged: the copy does not change one checksum"; exit 1; }
	@echo "base unchanged: the list with the partition GDS's checksum changed"
	@if (cd build && md5sum -c $(CURDIR)/$(FAULTS_BACKEND)/release.md5) > $(FAULTS_BACKEND)/release.log 2>&1; then \
	    echo "base unchanged: the changed checksum passed"; exit 1; fi
	@grep -x "mrc_channel/final.gds: FAILED" $(FAULTS_BACKEND)/release.log
	@echo "base unchanged: refused"

# Each of the project's own checks must refuse a bad input
FAULTS_BACKEND = $(BACKEND)/faults
check-faults-backend: base-unchanged-fault check-floorplan-fault scan-shift-fault scan-shift-gate-fault clock-report-fault clock-power-fault sram-offset-fault port-budgets-fault \
    power-table-fault \
    ir-sum-fault flat-timing-fault exception-report-fault \
    check-views-fault reset-unload-fault spare-distance-fault scan-spares-fault scan-used-fault \
    spare-used-fault reset-unload-used-fault check-outline-fault

# One sink of the core clock 1 ns late must fail the skew limit
clock-report-fault:
	@mkdir -p $(FAULTS_BACKEND)
	@test -s $(FLAT)/clocks_slow.tsv || { echo "clock report: run make clock-report first"; exit 1; }
	@awk -F '\t' -v OFS='\t' 'NR == 1 { $$3 += 1.0; $$4 += 1.0 } { print }' $(FLAT)/clocks_slow.tsv > $(FAULTS_BACKEND)/clocks_slow.tsv
	@echo "clock report: one sink 1 ns late"
	@if python3 scripts/clock_report.py --arrivals slow=$(FAULTS_BACKEND)/clocks_slow.tsv \
	    $(foreach level,$(LEVELS),--summary $(level)=build/$(level)/reports/6_final.summary.txt) \
	    $(CLOCK_NETWORK_ARGS) $(CLOCK_POWER_ARGS) --out $(FAULTS_BACKEND)/clock_report.txt \
	    > $(FAULTS_BACKEND)/clock_report.log; then echo "clock report: the late sink passed"; exit 1; fi
	@grep "FAIL  slow clk_core skew" $(FAULTS_BACKEND)/clock_report.txt

# One partition SRAM clocked with its read registers must fail its offset
sram-offset-fault:
	@mkdir -p $(FAULTS_BACKEND)/sram_offset
	@test -s $(FLAT)/clocks_slow.tsv || { echo "clock report: run make clock-report first"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "u_channel0/u_align_buffer.u_bank0.u_macro/B_CLK" { $$3 += 0.2; $$4 += 0.2; done = 1 } \
	    { print } END { exit !done }' $(FLAT)/clocks_slow.tsv > $(FAULTS_BACKEND)/sram_offset/clocks_slow.tsv \
	    || { echo "clock report: no SRAM clock pin in the arrivals"; exit 1; }
	@echo "clock report: u_channel0's bank 0 clocked 0.2 ns later"
	@if python3 scripts/clock_report.py --arrivals slow=$(FAULTS_BACKEND)/sram_offset/clocks_slow.tsv \
	    $(foreach level,$(LEVELS),--summary $(level)=build/$(level)/reports/6_final.summary.txt) \
	    $(CLOCK_NETWORK_ARGS) $(CLOCK_POWER_ARGS) $(SRAM_OFFSET_ARGS) --out $(FAULTS_BACKEND)/sram_offset/clock_report.txt \
	    > $(FAULTS_BACKEND)/sram_offset/clock_report.log; then echo "clock report: the late SRAM passed"; exit 1; fi
	@grep "FAIL  slow u_channel0/u_bank0 clock ahead" $(FAULTS_BACKEND)/sram_offset/clock_report.txt

# One clock gate of the top drawing the whole limit more must fail the
# clock network's power
clock-power-fault:
	@mkdir -p $(FAULTS_BACKEND)/clock_power
	@test -s $(FLAT)/clocks_slow.tsv || { echo "clock report: run make clock-report first"; exit 1; }
	@awk -F '\t' -v OFS='\t' -v watts=$(CLOCK_POWER_LIMIT_MW)e-3 '!done && $$2 == "sg13g2_slgcp_1" { $$NF += watts; done = 1 } \
	    { print } END { exit !done }' build/signoff/mrc_top/power/instances.tsv > $(FAULTS_BACKEND)/clock_power/instances.tsv \
	    || { echo "clock report: no clock gate in the top's power report"; exit 1; }
	@echo "clock report: one clock gate of the top $(CLOCK_POWER_LIMIT_MW) mW higher"
	@if python3 scripts/clock_report.py --arrivals slow=$(FLAT)/clocks_slow.tsv \
	    $(foreach level,$(LEVELS),--summary $(level)=build/$(level)/reports/6_final.summary.txt) $(CLOCK_NETWORK_ARGS) \
	    --power mrc_channel=build/signoff/mrc_channel/power/instances.tsv --power mrc_top=$(FAULTS_BACKEND)/clock_power/instances.tsv \
	    --clock-power-limit mrc_top=$(CLOCK_POWER_LIMIT_MW) --out $(FAULTS_BACKEND)/clock_power/clock_report.txt \
	    > $(FAULTS_BACKEND)/clock_power/clock_report.log; then echo "clock report: the higher power passed"; exit 1; fi
	@grep "FAIL  mrc_top clock network power" $(FAULTS_BACKEND)/clock_power/clock_report.txt

# A drop of 2% at each level must fail the sum
ir-sum-fault:
	@mkdir -p $(FAULTS_BACKEND)/ir
	@for level in $(LEVELS); do mkdir -p $(FAULTS_BACKEND)/ir/$$level/ir; \
	    printf 'Supply voltage   : 1.20e+00 V\nWorstcase IR drop: 2.40e-02 V\n' > $(FAULTS_BACKEND)/ir/$$level/ir/VDD.log; done
	@echo "ir sum: 2% at each level"
	@if python3 scripts/ir_sum.py --limit 3.0 $(foreach level,$(LEVELS),--run $(level)=$(FAULTS_BACKEND)/ir/$(level)) \
	    --out $(FAULTS_BACKEND)/ir/sum.txt > $(FAULTS_BACKEND)/ir/sum.log; then echo "ir sum: the drop passed"; exit 1; fi
	@grep FAIL $(FAULTS_BACKEND)/ir/sum.txt

# The core clock at 5.5 ns must fail flat timing
flat-timing-fault: layouts
	@mkdir -p $(FAULTS_BACKEND)/flat
	@sed 's/clk_core 6.25 clk_dec/clk_core 5.5 clk_dec/' constraints/mrc_top.sdc > $(FAULTS_BACKEND)/flat/mrc_top.sdc
	@grep -q 'clk_core 5.5' $(FAULTS_BACKEND)/flat/mrc_top.sdc
	@echo "flat timing: the core clock at 5.5 ns"
	FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FAULTS_BACKEND)/flat/func_slow FLAT_LIBS="$(SLOW_LIBS)" \
	    FLAT_SDC=$(FAULTS_BACKEND)/flat/mrc_top.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FAULTS_BACKEND)/flat/func_slow.log 2>&1
	@if awk '$$4 < 0 || $$7 < 0 { bad = 1 } END { exit !bad }' $(FAULTS_BACKEND)/flat/func_slow.summary; then \
	    cat $(FAULTS_BACKEND)/flat/func_slow.summary; else echo "flat timing: 5.5 ns passed"; exit 1; fi

# Power by group of cells against release 1.3
include flow/power.mk

# Hand-off views of both levels, with the spare checks and lists
include flow/spares_checks.mk
include flow/handoff.mk
-include flow/reset_unload.mk
include flow/frozen.mk
build/mrc_top/gds.key: $(PARTITION)/final.gds

# The deep-alignment derivative's views, sign-off and own checks
include flow/deep.mk
