# kebnekaise-mrc

.DEFAULT_GOAL := ci

include flow/flow.mk
-include flow/backend.mk
include flow/exceptions.mk
include flow/pin_map.mk
-include tests/deep.mk
include tests/register_port/register_port.mk
include tests/acquisition/acquisition.mk

CI = build/ci

FOUR_STATE_RUN = bursts

.PHONY: four-state ci cases bench function function-channel channel-design equivalence-mrc_channel early-channel early-top \
        check-flow-faults

# Test cases and testbench
cases:
	python3 tests/cases/generate.py --period 6.25
	python3 tests/cases/generate.py --period 7.3 --stimulus 1.3 --output tests/cases_137
	python3 tests/channel/generate.py
	python3 tests/cases/generate.py --product deep
	python3 tests/channel/generate.py --product deep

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
	@$(CI)/function-channel/bench/obj/bench +test=workload +cases=$(BENCH_FAULT) +period_ns=6.25 > $(BENCH_FAULT)/run.log 2>&1 || true
	@if tail -1 $(BENCH_FAULT)/run.log | grep -qx "BENCH PASS"; then echo "bench-fault: the flipped bit passed"; exit 1; fi
	@grep -m1 "wsample" $(BENCH_FAULT)/run.log && grep -m1 "BENCH FAIL" $(BENCH_FAULT)/run.log
	@echo "bench-fault: the flipped bit is caught"

# The 137 MHz grade: every top run at 7.30 ns with the case files written for
# that period, in the testbench binary that function built. The binary exits
# with 0 on a failed run too, so each run is judged by its BENCH line.
BENCH_137 = $(CI)/bench-137
BENCH_137_BINARY = $(CI)/function/bench/obj/bench
BENCH_137_CASES = tests/cases_137
BENCH_137_PERIOD = 7.3
BENCH_137_RUNS = $(shell python3 -c 'import json; plusargs = json.load(open("design.json"))["bench"]["plusargs"]; \
    print(" ".join(arg[len("+test="):] for arg in plusargs if arg.startswith("+test=")))')
BENCH_137_REVISION = 2100
BENCH_137_FAULT_REVISION = 1300

# $(call bench_137_runs,CASES,FOLDER): one log per run and the verdicts in FOLDER/verdicts.txt
bench_137_runs = test -x $(BENCH_137_BINARY) || { echo "bench-137: no testbench binary $(BENCH_137_BINARY), run make function"; exit 1; }; \
    test -n "$(BENCH_137_RUNS)" || { echo "bench-137: design.json lists no runs"; exit 1; }; \
    rm -f $(2)/verdicts.txt; number=0; for run in $(BENCH_137_RUNS); do number=$$((number + 1)); \
        $(BENCH_137_BINARY) +test=$$run +cases=$(1) +period_ns=$(BENCH_137_PERIOD) > $(2)/$$run.log 2>&1; \
        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | head -1); \
        echo "$$run: $${verdict:-no verdict}" >> $(2)/verdicts.txt; \
        echo "bench-137: [$$number/$(words $(BENCH_137_RUNS))] $$run: $${verdict:-no verdict}"; \
    done

.PHONY: bench-137 bench-137-fault
bench-137:
	@rm -rf $(BENCH_137)/pass && mkdir -p $(BENCH_137)/pass
	@echo "bench-137: $(words $(BENCH_137_RUNS)) runs at $(BENCH_137_PERIOD) ns from $(BENCH_137_CASES)"
	@$(call bench_137_runs,$(BENCH_137_CASES),$(BENCH_137)/pass)
	@if grep -v ': BENCH PASS$$' $(BENCH_137)/pass/verdicts.txt; then echo "bench-137: failed"; exit 1; fi
	@echo "bench-137: every run ends in BENCH PASS"

# The same runs must fail with a copy of the case files whose stalls.exp
# expects release 1.3's REVISION
bench-137-fault:
	@rm -rf $(BENCH_137)/fault && mkdir -p $(BENCH_137)/fault/cases
	@cp $(BENCH_137_CASES)/*.par $(BENCH_137_CASES)/*.exp $(BENCH_137)/fault/cases/
	@sed 's/^0000$(BENCH_137_REVISION)$$/0000$(BENCH_137_FAULT_REVISION)/' $(BENCH_137_CASES)/stalls.exp > $(BENCH_137)/fault/cases/stalls.exp
	@test "$$(diff $(BENCH_137_CASES)/stalls.exp $(BENCH_137)/fault/cases/stalls.exp | grep -c '^>')" = 2 \
	    || { echo "bench-137-fault: stalls.exp does not hold the two REVISION reads"; exit 1; }
	@echo "bench-137-fault: stalls.exp expects REVISION 0x$(BENCH_137_FAULT_REVISION)"
	@$(call bench_137_runs,$(BENCH_137)/fault/cases,$(BENCH_137)/fault)
	@if grep -qx 'stalls: BENCH PASS' $(BENCH_137)/fault/verdicts.txt; then echo "bench-137-fault: the stalls run passed"; exit 1; fi
	@grep -F 'of 0b returned $(BENCH_137_REVISION), expected $(BENCH_137_FAULT_REVISION)' $(BENCH_137)/fault/verdicts.txt \
	    || { echo "bench-137-fault: the stalls run did not fail at the REVISION read"; exit 1; }
	@if grep -v '^stalls: ' $(BENCH_137)/fault/verdicts.txt | grep -v ': BENCH PASS$$'; then \
	    echo "bench-137-fault: another run failed"; exit 1; fi
	@echo "bench-137-fault: the REVISION of release 1.3 is caught"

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
# last 16,384 cycles of its workload run. Activity counts clock edges, so
# the runs keep release 1.3's period of 7.30 ns, its windows and the case
# files written for it.
RANKING = build/ranking
RANK_LEVELS = mrc_channel mrc_top
RANK_DESIGN_mrc_channel = designs/mrc_channel.json
RANK_DESIGN_mrc_top = design.json
RANK_BLACKBOX_mrc_top = --blackbox mrc_channel
RANK_FROM_mrc_channel = 0
RANK_FROM_mrc_top = 595800
RANK_TO_mrc_top = 715403
RANK_CASES_mrc_top = +cases=tests/cases_137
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
	    $(RANKING)/$*,+test=workload +period_ns=7.3 $(RANK_CASES_$*) +rank_dump=$(RANKING)/$*/registers.vcd \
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
fault_sdc_unconstrained = sed '/{stat/d'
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

# The delay-alignment buffer against release 1.3's, every SRAM pin and
# output in every cycle, and a copy whose read address is one cycle late
# must fail. The reference is release 1.3's unit with the module renamed.
ALIGN = $(CI)/align
ALIGN_RELEASE = 1e723f0
ALIGN_REFERENCE = tests/align/mrc_align_buffer_13.sv
ALIGN_CYCLES = 1000000
ALIGN_SEED = 1
align_reference = git show $(ALIGN_RELEASE):rtl/mrc_align_buffer.sv | sed \
    -e '1c\// Delay-alignment buffer of release 1.3 ($(ALIGN_RELEASE)), generated by the make rule $(ALIGN_REFERENCE)' \
    -e 's/^module mrc_align_buffer (/module mrc_align_buffer_13 (/'
align_late_read = s/read_address <= next_read_index\[8:1\];/read_address <= read_index[8:1];/

.PHONY: align-equivalence align-equivalence-fault
$(ALIGN_REFERENCE):
	$(align_reference) > $@

align-equivalence: $(ALIGN_REFERENCE)
	@mkdir -p $(ALIGN)/check
	@$(align_reference) | cmp -s - $(ALIGN_REFERENCE) || { echo "align-equivalence: $(ALIGN_REFERENCE) is not release 1.3's unit"; exit 1; }
	@echo "align-equivalence: $(ALIGN_CYCLES) cycles against release 1.3's unit"
	@$(call align_cosim,rtl/mrc_align_buffer.sv,$(ALIGN)/check,+cycles=$(ALIGN_CYCLES) +seed=$(ALIGN_SEED)) \
	    > $(ALIGN)/check/run.log 2>&1 || { tail -12 $(ALIGN)/check/run.log; echo "align-equivalence: failed"; exit 1; }
	@grep '^align-equivalence' $(ALIGN)/check/run.log
	@grep -qx "ALIGN PASS" $(ALIGN)/check/run.log || { tail -5 $(ALIGN)/check/run.log; echo "align-equivalence: failed"; exit 1; }
	@echo "align-equivalence: ALIGN PASS"

align-equivalence-fault: $(ALIGN_REFERENCE)
	@mkdir -p $(ALIGN)/fault
	@sed '$(align_late_read)' rtl/mrc_align_buffer.sv > $(ALIGN)/fault/mrc_align_buffer.sv
	@! cmp -s rtl/mrc_align_buffer.sv $(ALIGN)/fault/mrc_align_buffer.sv || { echo "align-fault: the copy is unchanged"; exit 1; }
	@echo "align-fault: a copy whose read address is one cycle late"
	@if $(call align_cosim,$(ALIGN)/fault/mrc_align_buffer.sv,$(ALIGN)/fault,+cycles=$(ALIGN_CYCLES) +seed=$(ALIGN_SEED)) \
	    > $(ALIGN)/fault/run.log 2>&1; then tail -3 $(ALIGN)/fault/run.log; echo "align-fault: the late read address passed"; exit 1; fi
	@grep -m1 "mismatch at" $(ALIGN)/fault/run.log && grep -x "ALIGN FAIL" $(ALIGN)/fault/run.log
	@echo "align-fault: the late read address is caught"

# Sign-off's partition mutants 93 and 106 survive the partition testbench:
# they change only the SRAM read enables, which no port sees. The
# co-simulation compares the SRAM pins, so it must fail on each of them.
ALIGN_MUTANTS = in_range bank0
align_mutant_in_range = s/next_filled || (delay_offset <= next_write_index);/next_filled || 1'b1;/
align_mutant_bank0 = s/read_enable0 <= next_in_range \&\& !next_from_staging \&\& !next_read_index\[9\];/read_enable0 <= next_in_range \&\& !next_from_staging \&\& !1'b0;/

.PHONY: align-mutants
align-mutants: $(ALIGN_REFERENCE)
	@for mutant in $(ALIGN_MUTANTS); do mkdir -p $(ALIGN)/mutant_$$mutant; done
	@$(foreach mutant,$(ALIGN_MUTANTS),sed "$(align_mutant_$(mutant))" rtl/mrc_align_buffer.sv > $(ALIGN)/mutant_$(mutant)/mrc_align_buffer.sv && \
	    ! cmp -s rtl/mrc_align_buffer.sv $(ALIGN)/mutant_$(mutant)/mrc_align_buffer.sv || { echo "align-mutants: $(mutant) left the unit unchanged"; exit 1; };)
	@$(foreach mutant,$(ALIGN_MUTANTS),echo "align-mutants: $(mutant)" && \
	    if $(call align_cosim,$(ALIGN)/mutant_$(mutant)/mrc_align_buffer.sv,$(ALIGN)/mutant_$(mutant),+cycles=$(ALIGN_CYCLES) +seed=$(ALIGN_SEED)) \
	    > $(ALIGN)/mutant_$(mutant)/run.log 2>&1; then echo "align-mutants: $(mutant) passed"; exit 1; fi && \
	    grep -m1 "mismatch at" $(ALIGN)/mutant_$(mutant)/run.log && grep -x "ALIGN FAIL" $(ALIGN)/mutant_$(mutant)/run.log;)
	@echo "align-mutants: every mutant is caught"

# CI runs four lanes side by side, each a list of steps that share no build
# folder. A lane runs every step even when one before it fails, a step's
# output goes to its own log, and the summary gives each one's time.
CI_LANES = base-function base-flow deep-function deep-flow
CI_STEPS_base-function = channel-design function-channel bench-channel-fault function mutant-equivalence four-state \
                         bench-137 bench-137-fault register-port acquisition-mutants
CI_STEPS_base-flow = align-equivalence align-equivalence-fault align-mutants place-mrc_channel check-flow-faults \
                     equivalence-mrc_channel base-netlist early-channel place-mrc_top early-top check-floorplan \
                     check-floorplan-fault
CI_STEPS_deep-function = function-channel-deep function-deep bench-deep-fault bench-channel-deep-fault \
                         align-deep align-deep-mutants align-deep-formal align-deep-formal-fault \
                         deep-smoke deep-smoke-fault deep-acquisition deep-acquisition-fault
CI_STEPS_deep-flow = place-mrc_channel_deep check-flow-faults-deep equivalence-mrc_channel_deep early-channel-deep \
                     early-top-deep check-floorplan-deep check-floorplan-deep-fault
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

# The base partition's synthesized netlist equals release 2.0's, the first
# line of the release checksums that CI builds
.PHONY: base-netlist
base-netlist: build/mrc_channel/synth.v
	cd build && grep -x '[0-9a-f]*  mrc_channel/synth.v' $(CURDIR)/flow/release-2.0.md5 | md5sum -c -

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

# $(call ci_lane,LANE): the lane's steps in turn, in the background
ci_lane = ( for step in $(CI_STEPS_$(1)); do \
    start=$$(date +%s); echo "ci: $(1): $$step"; \
    if $(MAKE) --no-print-directory $$step > $(CI)/logs/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
    printf 'ci: %-28s %-6s %4d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CI)/summary_$(1).txt; \
    done ) &

ci:
	@mkdir -p $(CI)/logs && rm -f $(CI)/summary*.txt $(CI)/logs/*.log
	@start=$$(date +%s); $(foreach lane,$(CI_LANES),$(call ci_lane,$(lane))) wait; \
	cat $(foreach lane,$(CI_LANES),$(CI)/summary_$(lane).txt) > $(CI)/summary.txt; \
	failed=$$(awk '$$3 == "FAILED" { printf " %s", $$2 }' $(CI)/summary.txt); \
	for step in $$failed; do echo "ci: the end of $$step's log"; tail -40 $(CI)/logs/$$step.log; done; \
	echo "ci: summary"; cat $(CI)/summary.txt; \
	total=$$(wc -l < $(CI)/summary.txt); bad=$$(echo $$failed | wc -w); \
	test "$$total" = $(words $(CI_STEPS)) || { echo "ci: $$total of $(words $(CI_STEPS)) steps reported"; exit 1; }; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$(( total - bad )) passed, $$bad failed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; echo "ci: all steps passed"

-include tests/align_deep/align_deep.mk
