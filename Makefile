# kebnekaise-mrc

.DEFAULT_GOAL := ci

include flow/flow.mk
-include flow/backend.mk
include flow/exceptions.mk
include flow/pin_map.mk

CI = build/ci

FOUR_STATE_RUN = bursts

.PHONY: four-state ci cases bench function function-channel channel-design equivalence-mrc_channel early-channel early-top \
        check-flow-faults

# Test cases and testbench
cases:
	python3 tests/cases/generate.py
	python3 tests/channel/generate.py

bench:
	signoff run signoff/mrc_top.toml --only lock,design,bench

function:
	signoff run signoff/mrc_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function

# The partition's testbench must fail when one expected wsample bit of the
# workload is flipped. It runs the binary that function-channel built.
BENCH_FAULT = $(CI)/bench-fault
BENCH_FAULT_LINE = 5001

.PHONY: bench-channel-fault
bench-channel-fault:
	@test -x $(CI)/function-channel/bench/obj/bench || { echo "bench-fault: no testbench binary, run make function-channel"; exit 1; }
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT) && cp tests/channel/*.cycles tests/channel/*.changes $(BENCH_FAULT)/
	@echo "bench-fault: workload with bit 0 of the expected wsample flipped on line $(BENCH_FAULT_LINE)"
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); n = int(sys.argv[2]) - 1; \
	    lines[n] = lines[n][:-1] + format(int(lines[n][-1], 16) ^ 1, "x"); open(sys.argv[3], "w").write("\n".join(lines))' \
	    tests/channel/workload.cycles $(BENCH_FAULT_LINE) $(BENCH_FAULT)/workload.cycles
	@! cmp -s tests/channel/workload.cycles $(BENCH_FAULT)/workload.cycles || { echo "bench-fault: the copy is unchanged"; exit 1; }
	@$(CI)/function-channel/bench/obj/bench +test=workload +cases=$(BENCH_FAULT) +period_ns=7.3 > $(BENCH_FAULT)/run.log 2>&1 || true
	@if tail -1 $(BENCH_FAULT)/run.log | grep -qx "BENCH PASS"; then echo "bench-fault: the flipped bit passed"; exit 1; fi
	@grep -m1 "wsample" $(BENCH_FAULT)/run.log && grep -m1 "BENCH FAIL" $(BENCH_FAULT)/run.log
	@echo "bench-fault: the flipped bit is caught"

# Four-state run: no control output may be unknown after reset, and the
# testbench flags an unknown dec_valid or reg_ack
four-state:
	@mkdir -p $(CI)/four-state
	@echo "four-state: run $(FOUR_STATE_RUN) from X"
	$(call four_state,$(FOUR_STATE_RUN),$(CI)/four-state) > $(CI)/four-state/run.log 2>&1 || true
	@tail -1 $(CI)/four-state/run.log | grep -qx "BENCH PASS" || { tail -5 $(CI)/four-state/run.log; echo "four-state: failed"; exit 1; }
	@echo "four-state: BENCH PASS"

# Register activity on each level's power run: the partition's own
# testbench over the whole workload run, and the system testbench over the
# last 16,384 cycles of its workload run
RANKING = build/ranking
RANK_LEVELS = mrc_channel mrc_top
RANK_DESIGN_mrc_channel = designs/mrc_channel.json
RANK_DESIGN_mrc_top = design.json
RANK_BLACKBOX_mrc_top = --blackbox mrc_channel
RANK_FROM_mrc_channel = 0
RANK_FROM_mrc_top = 595800
RANK_TO_mrc_top = 715403
RANK_EDGES_mrc_channel = 97971
RANK_EDGES_mrc_top = 16384
RANK_RUN_mrc_channel = the workload run of tb/mrc_channel_tb.sv, whole run
RANK_RUN_mrc_top = the workload run of tb/mrc_tb.sv, last 16,384 cycles
rank_field = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' $(1) '$(2)')

.PHONY: ranking $(RANK_LEVELS:%=ranking-%)
ranking: $(RANK_LEVELS:%=ranking-%)

$(RANK_LEVELS:%=ranking-%): ranking-%:
	@mkdir -p $(RANKING)/$* && rm -f $(RANKING)/$*/registers.vcd $(RANKING)/$*.tsv
	python3 scripts/register_groups.py --design $(RANK_DESIGN_$*) --out $(RANKING)/$* $(RANK_BLACKBOX_$*) \
	    --scope $(call rank_field,$(RANK_DESIGN_$*),design["bench"]["top"]).dut
	@echo "ranking: $*: workload run with the register dump"
	@$(call activity_run,$(call rank_field,$(RANK_DESIGN_$*),design["bench"]["top"]),\
	    $(call rank_field,$(RANK_DESIGN_$*)," ".join(design["files"] + design["bench"]["files"])) $(RANKING)/$*/rank_dump.sv,\
	    $(RANKING)/$*,+test=workload +period_ns=7.3 +rank_dump=$(RANKING)/$*/registers.vcd \
	    +rank_from_ns=$(RANK_FROM_$*) $(if $(RANK_TO_$*),+rank_to_ns=$(RANK_TO_$*))) > $(RANKING)/$*/run.log 2>&1 \
	    || { tail -5 $(RANKING)/$*/run.log; echo "ranking: $*: the workload run failed"; exit 1; }
	@grep -E '^(FIGURE|rank_dump|BENCH)' $(RANKING)/$*/run.log
	python3 scripts/rank_registers.py --groups $(RANKING)/$*/groups.json --dump $(RANKING)/$*/registers.vcd \
	    --log $(RANKING)/$*/run.log --from-ns $(RANK_FROM_$*) $(if $(RANK_TO_$*),--to-ns $(RANK_TO_$*)) \
	    --edges $(RANK_EDGES_$*) --run "$(RANK_RUN_$*)" --out $(RANKING)/$*.tsv

# The ranking must refuse a window without a clock edge, a dump without the
# clock, a wrong edge count and a gated group that changes while its gate is
# closed, and must then write no table
RANK_FAULTS = $(RANKING)/faults
RANK_TOP = --groups $(RANKING)/mrc_top/groups.json --run fault
rank_fault_window = $(RANK_TOP) --dump $(RANKING)/mrc_top/registers.vcd --from-ns 600000 --to-ns 600003
rank_fault_clock = $(RANK_TOP) --dump $(RANK_FAULTS)/no_clock.vcd
rank_fault_edges = $(RANK_TOP) --dump $(RANKING)/mrc_top/registers.vcd --from-ns 595800 --to-ns 715403 --edges 16385
rank_fault_gate = --groups $(RANK_FAULTS)/whole_line.json --run fault --dump $(RANKING)/mrc_top/registers.vcd
rank_says_window = holds no rising edge of clk_core
rank_says_clock = signals are not in the dump
rank_says_edges = rising edges of clk_core, not 16385
rank_says_gate = u_correlator.reference_line changes at
RANK_FAULT_CASES = window clock edges gate

.PHONY: ranking-faults $(RANK_FAULT_CASES:%=ranking-fault-%)
ranking-faults: $(RANK_FAULT_CASES:%=ranking-fault-%)
	@echo "ranking-faults: every bad input is refused"

$(RANK_FAULTS)/no_clock.vcd $(RANK_FAULTS)/whole_line.json: ranking-mrc_top
	@mkdir -p $(RANK_FAULTS)
	@python3 -c 'import sys; lines = open(sys.argv[1]).readlines(); \
	    open(sys.argv[2], "w").writelines(line for line in lines if not (line.startswith("$$var") and " clk_core " in line))' \
	    $(RANKING)/mrc_top/registers.vcd $(RANK_FAULTS)/no_clock.vcd
	@python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	    [group.pop(key, None) for group in record["groups"] for key in ("width", "offsets")]; \
	    json.dump(record, open(sys.argv[2], "w"))' $(RANKING)/mrc_top/groups.json $(RANK_FAULTS)/whole_line.json

$(RANK_FAULT_CASES:%=ranking-fault-%): ranking-fault-%: $(RANK_FAULTS)/no_clock.vcd $(RANK_FAULTS)/whole_line.json
	@rm -f $(RANK_FAULTS)/$*.tsv
	@echo "ranking-faults: $*"
	@if python3 scripts/rank_registers.py $(rank_fault_$*) --out $(RANK_FAULTS)/$*.tsv > $(RANK_FAULTS)/$*.log 2>&1; then \
	    echo "ranking-faults: $* was accepted"; exit 1; fi
	@test ! -e $(RANK_FAULTS)/$*.tsv || { echo "ranking-faults: $* wrote a table"; exit 1; }
	@grep -F "$(rank_says_$*)" $(RANK_FAULTS)/$*.log || { cat $(RANK_FAULTS)/$*.log; echo "ranking-faults: $* failed for another reason"; exit 1; }

channel-design:
	signoff run signoff/mrc_channel.toml --only lock,design --out $(CI)/channel-design

# The partition's own testbench at its ports
function-channel:
	signoff run signoff/mrc_channel.toml --only lock,design,bench,coverage,mutants --out $(CI)/function-channel

# Placed partition against the RTL, with scan shifting held off
equivalence-mrc_channel: build/mrc_channel/3_place.odb
	$(call equivalence,mrc_channel,build/mrc_channel/3_place.v,$(CI)/equivalence-mrc_channel,clk_core,scan_en=0,scan_out)

# Constraints of the placed levels
early-channel: build/mrc_channel/3_place.odb
	signoff run signoff/mrc_channel.toml --early build/mrc_channel/3_place.def --out $(CI)/early-channel

early-top: build/mrc_top/3_place.odb
	signoff run signoff/mrc_top.toml --early build/mrc_top/3_place.def --out $(CI)/early-top

# Faulty copies that the placement stage and the equivalence check must refuse
FAULTS = $(CI)/faults
FLOW_FAULTS = unmatched unconstrained macro supply
fault_sdc_unmatched = sed 's/loop_enable}/loop_enabel}/'
fault_sdc_unconstrained = sed '/\$$data_outputs$$/d'
fault_message_unmatched = constraints: get_ports 'loop_enabel' matches nothing
fault_message_unconstrained = constraints (flow mode) check failed
fault_message_macro = macros check failed
fault_message_supply = supplies check failed

.PHONY: $(FLOW_FAULTS:%=fault-%) fault-netlist
check-flow-faults: $(FLOW_FAULTS:%=fault-%) fault-netlist

$(FLOW_FAULTS:%=fault-%): fault-%: build/mrc_channel/2_pdn.odb
	@rm -rf $(FAULTS)/$* && mkdir -p $(FAULTS)/$*
	@cp build/mrc_channel/2_pdn.odb $(FAULTS)/$*/
	@$(or $(fault_sdc_$*),cat) constraints/mrc_channel.sdc > $(FAULTS)/$*/mrc_channel.sdc
	@$(if $(filter macro supply,$*),FAULT=$* FAULT_DB=$(FAULTS)/$*/2_pdn.odb \
	    $(call pnr,scripts/flow_faults.tcl,$(FAULTS)/$*/fault.log) > /dev/null && grep '^fault:' $(FAULTS)/$*/fault.log)
	@echo "faults: placing the partition with the $* fault"
	@if $(call flow_env,mrc_channel) FLOW_BUILD=$(FAULTS)/$* FLOW_SDC=$(FAULTS)/$*/mrc_channel.sdc \
	    $(call pnr,flow/mrc_channel/place.tcl,$(FAULTS)/$*/place.log) > /dev/null 2>&1; then \
	    echo "faults: the placement stage passed with the $* fault"; exit 1; fi
	@grep -F "$(fault_message_$*)" $(FAULTS)/$*/place.log
	@echo "faults: $* stops the placement stage"

fault-netlist: build/mrc_channel/3_place.odb
	@mkdir -p $(FAULTS)/netlist
	@sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' build/mrc_channel/3_place.v > $(FAULTS)/netlist/3_place.v
	@echo "faults: proving a netlist with an AND turned into an OR"
	@if $(call equivalence,mrc_channel,$(FAULTS)/netlist/3_place.v,$(FAULTS)/netlist/check,clk_core,scan_en=0,scan_out) \
	    > $(FAULTS)/netlist/check.log 2>&1; then \
	    echo "faults: the equivalence check passed a changed netlist"; exit 1; fi
	@grep -F "not proven (exit 1)" $(FAULTS)/netlist/check.log
	@echo "faults: the changed netlist is refused"

# Every step runs even when one before it fails, and the summary gives each one's time
CI_STEPS = channel-design function-channel bench-channel-fault function mutant-equivalence four-state place-mrc_channel check-flow-faults \
           equivalence-mrc_channel early-channel place-mrc_top early-top check-floorplan

# Mutant 32 of the partition's overall draw changes no output, but sign-off's
# proof of it stops at its frame limit: this exhaustive check stands in, and
# must fail for a stuck bit that matters
.PHONY: mutant-equivalence
mutant-equivalence:
	@mkdir -p $(CI)
	python3 scripts/saturation_equivalence.py
	@if python3 scripts/saturation_equivalence.py --bit 11 > $(CI)/saturation_fault.log; then \
	    echo "saturation: bit 11 stuck passed"; exit 1; fi
	@grep FAIL $(CI)/saturation_fault.log

ci:
	@mkdir -p $(CI) && rm -f $(CI)/summary.txt
	@failed=""; for step in $(CI_STEPS); do \
	    start=$$(date +%s); echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	    printf 'ci: %-24s %-6s %4d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI)/summary.txt; \
	done; \
	cat $(CI)/summary.txt; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; echo "ci: all steps passed"
