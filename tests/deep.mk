# Deep-alignment derivative's testbenches

DEEP = build/deep
DEEP_LEVELS = mrc_channel_deep mrc_top_deep
DEEP_MACROS_mrc_channel_deep = RM_IHPSG13_2P_512x32_c2_bm_bist
DEEP_MACROS_mrc_top_deep = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
DEEP_FUNCTION_mrc_channel_deep = function-channel-deep
DEEP_FUNCTION_mrc_top_deep = function-deep
DEEP_BINARY = $(CI)/$(DEEP_FUNCTION_$(1))/bench/obj/bench

.PHONY: bench-deep bench-deep-four-state bench-deep-fault bench-channel-deep-fault $(DEEP_LEVELS:%=bench-%)

# Sign-off's bench check of each level
bench-deep: $(DEEP_LEVELS:%=bench-%)

$(DEEP_LEVELS:%=bench-%): bench-%:
	@mkdir -p $(DEEP)
	signoff run signoff/$*.toml -j $(THREADS) --only bench --out $(DEEP)/bench-$* > $(DEEP)/bench-$*.log 2>&1 || true
	@grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error) |^figures|^SIGNOFF' $(DEEP)/bench-$*.log || true
	@grep -q '^PASS  bench' $(DEEP)/bench-$*.log || { echo "bench-deep: $*: the bench check did not pass"; exit 1; }
	@echo "bench-deep: $*: every run ends in BENCH PASS"

# Design, bench, coverage and mutant checks of each derivative level, as
# CI runs them for the base
.PHONY: function-deep function-channel-deep
function-channel-deep:
	signoff run signoff/mrc_channel_deep.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/function-channel-deep

function-deep:
	signoff run signoff/mrc_top_deep.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/function-deep


# Every run of both benches in the four-state simulator, from X
bench-deep-four-state:
	@rm -rf $(DEEP)/four-state && mkdir -p $(DEEP)/four-state
	@for level in $(DEEP_LEVELS); do \
	    top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$$level.json); \
	    files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$$level.json); \
	    runs=$$(python3 -c 'import json, sys; print(" ".join(a[len("+test="):] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$$level.json); \
	    for run in $$runs; do \
	        $(call bench_run,$$top,$$files,$(DEEP)/four-state/$$level,+test=$$run +period_ns=6.25) > $(DEEP)/four-state/$$level-$$run.log 2>&1; \
	        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(DEEP)/four-state/$$level-$$run.log | head -1); \
	        echo "$$level $$run: $${verdict:-no verdict}" | tee -a $(DEEP)/four-state/verdicts.txt; \
	    done; \
	done
	@if grep -v ': BENCH PASS$$' $(DEEP)/four-state/verdicts.txt; then echo "bench-deep-four-state: failed"; exit 1; fi
	@echo "bench-deep-four-state: every run ends in BENCH PASS"

# The system bench must fail on a copy of offsets.exp whose first read of
# OFFSET_0 expects 0x3ff, bit 10 of 2,047 cleared as a 10-bit field would
# give it. It runs the binary that function-deep built.
DEEP_FAULT = $(DEEP)/bench-fault
DEEP_FAULT_READ = 000007ff
DEEP_FAULT_VALUE = 000003ff

bench-deep-fault:
	@test -x $(call DEEP_BINARY,mrc_top_deep) || { echo "bench-deep-fault: no testbench binary, run make function-deep"; exit 1; }
	@rm -rf $(DEEP_FAULT) && mkdir -p $(DEEP_FAULT)/cases && cp tests/cases_deep/*.par tests/cases_deep/*.exp $(DEEP_FAULT)/cases/
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); n = lines.index(sys.argv[2]); \
	    lines[n] = sys.argv[3]; open(sys.argv[4], "w").write("\n".join(lines))' \
	    tests/cases_deep/offsets.exp $(DEEP_FAULT_READ) $(DEEP_FAULT_VALUE) $(DEEP_FAULT)/cases/offsets.exp
	@test "$$(diff tests/cases_deep/offsets.exp $(DEEP_FAULT)/cases/offsets.exp | grep -c '^>')" = 1 \
	    || { echo "bench-deep-fault: the copy does not differ in exactly one line"; exit 1; }
	@echo "bench-deep-fault: offsets with the first OFFSET_0 read expecting 0x3ff"
	@$(call DEEP_BINARY,mrc_top_deep) +test=offsets +cases=$(DEEP_FAULT)/cases +period_ns=6.25 > $(DEEP_FAULT)/run.log 2>&1 || true
	@if grep -qx "BENCH PASS" $(DEEP_FAULT)/run.log; then echo "bench-deep-fault: the flipped bit passed"; exit 1; fi
	@grep -m1 "BENCH FAIL" $(DEEP_FAULT)/run.log
	@grep -q "returned 07ff, expected 03ff" $(DEEP_FAULT)/run.log || { echo "bench-deep-fault: the run did not fail at that read"; exit 1; }
	@echo "bench-deep-fault: the flipped bit is caught"

# The partition bench must fail on a copy of offsets.cycles with bit 0 of one
# expected wsample flipped, at channel 3's offset 1,501. It runs the binary
# that function-channel-deep built.
DEEP_CHANNEL_FAULT = $(DEEP)/bench-channel-fault
DEEP_CHANNEL_FAULT_LINE = 15001

bench-channel-deep-fault:
	@test -x $(call DEEP_BINARY,mrc_channel_deep) || { echo "bench-channel-deep-fault: no testbench binary, run make function-channel-deep"; exit 1; }
	@rm -rf $(DEEP_CHANNEL_FAULT) && mkdir -p $(DEEP_CHANNEL_FAULT) && cp tests/channel_deep/*.cycles tests/channel_deep/*.changes $(DEEP_CHANNEL_FAULT)/
	@echo "bench-channel-deep-fault: offsets with bit 0 of the expected wsample flipped on line $(DEEP_CHANNEL_FAULT_LINE)"
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); n = int(sys.argv[2]) - 1; \
	    lines[n] = lines[n][:-1] + format(int(lines[n][-1], 16) ^ 1, "x"); open(sys.argv[3], "w").write("\n".join(lines))' \
	    tests/channel_deep/offsets.cycles $(DEEP_CHANNEL_FAULT_LINE) $(DEEP_CHANNEL_FAULT)/offsets.cycles
	@! cmp -s tests/channel_deep/offsets.cycles $(DEEP_CHANNEL_FAULT)/offsets.cycles || { echo "bench-channel-deep-fault: the copy is unchanged"; exit 1; }
	@$(call DEEP_BINARY,mrc_channel_deep) +test=offsets +cases=$(DEEP_CHANNEL_FAULT) +period_ns=6.25 > $(DEEP_CHANNEL_FAULT)/run.log 2>&1 || true
	@if grep -qx "BENCH PASS" $(DEEP_CHANNEL_FAULT)/run.log; then echo "bench-channel-deep-fault: the flipped bit passed"; exit 1; fi
	@grep -m1 "wsample" $(DEEP_CHANNEL_FAULT)/run.log && grep -m1 "BENCH FAIL" $(DEEP_CHANNEL_FAULT)/run.log
	@echo "bench-channel-deep-fault: the flipped bit is caught"
