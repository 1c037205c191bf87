# Deep delay-alignment buffer and the derivative's smoke run

# The unit against the read rule of the derivative, every output in every
# cycle of a random run with resets and offset moves, and mutated copies
# that must fail. The run fails too where the stimulus leaves a class of
# sample, a listed offset or a full ring unreached.
ALIGN_DEEP = $(CI)/align-deep
ALIGN_DEEP_UNIT = rtl/mrc_align_buffer_deep.sv
ALIGN_DEEP_CYCLES = 1000000
ALIGN_DEEP_SEED = 1

ALIGN_DEEP_MUTANTS = same_word early_load no_block young_read
align_deep_mutant_same_word = s/assign same_word = (delay_offset == offset) || (delay_offset == offset + 11'd1);/assign same_word = (delay_offset == offset);/
align_deep_mutant_early_load = s/load_word0 <= read_pending0;/load_word0 <= read_made0;/
align_deep_mutant_no_block = s/ \&\& !read_made0;/;/
align_deep_mutant_young_read = s/assign next_from_staging = (delay_offset\[10:2\] == 9'd0);/assign next_from_staging = (delay_offset <= 11'd2);/


.PHONY: align-deep align-deep-mutants
align-deep:
	@mkdir -p $(ALIGN_DEEP)/check
	@echo "align-deep: $(ALIGN_DEEP_CYCLES) cycles against the read rule"
	@$(call align_deep_sim,$(ALIGN_DEEP_UNIT),$(ALIGN_DEEP)/check,+cycles=$(ALIGN_DEEP_CYCLES) +seed=$(ALIGN_DEEP_SEED)) \
	    > $(ALIGN_DEEP)/check/run.log 2>&1 || { tail -12 $(ALIGN_DEEP)/check/run.log; echo "align-deep: failed"; exit 1; }
	@grep '^align-deep' $(ALIGN_DEEP)/check/run.log
	@grep -qx "ALIGN DEEP PASS" $(ALIGN_DEEP)/check/run.log || { tail -5 $(ALIGN_DEEP)/check/run.log; echo "align-deep: failed"; exit 1; }
	@echo "align-deep: ALIGN DEEP PASS"

align-deep-mutants:
	@$(foreach mutant,$(ALIGN_DEEP_MUTANTS),mkdir -p $(ALIGN_DEEP)/mutant_$(mutant) && \
	    sed "$(align_deep_mutant_$(mutant))" $(ALIGN_DEEP_UNIT) > $(ALIGN_DEEP)/mutant_$(mutant)/mrc_align_buffer_deep.sv && \
	    ! cmp -s $(ALIGN_DEEP_UNIT) $(ALIGN_DEEP)/mutant_$(mutant)/mrc_align_buffer_deep.sv \
	    || { echo "align-deep-mutants: $(mutant) left the unit unchanged"; exit 1; };)
	@$(foreach mutant,$(ALIGN_DEEP_MUTANTS),echo "align-deep-mutants: $(mutant)" && \
	    if $(call align_deep_sim,$(ALIGN_DEEP)/mutant_$(mutant)/mrc_align_buffer_deep.sv,$(ALIGN_DEEP)/mutant_$(mutant),\
	    +cycles=$(ALIGN_DEEP_CYCLES) +seed=$(ALIGN_DEEP_SEED)) > $(ALIGN_DEEP)/mutant_$(mutant)/run.log 2>&1; then \
	    echo "align-deep-mutants: $(mutant) passed"; exit 1; fi && \
	    grep -m1 "mismatch at" $(ALIGN_DEEP)/mutant_$(mutant)/run.log && grep -x "ALIGN DEEP FAIL" $(ALIGN_DEEP)/mutant_$(mutant)/run.log;)
	@echo "align-deep-mutants: every mutant is caught"

# Both derivative levels for 6,000 core cycles: no unknown output after
# reset, no assertion, the derivative's REVISION, an 11-bit OFFSET_K on its
# port, and the first sweep steps. A copy that expects REVISION 0x2000 must
# fail.
DEEP_SMOKE = $(CI)/deep-smoke
DEEP_SMOKE_BENCH = tests/align_deep/mrc_deep_smoke_tb.sv
DEEP_SMOKE_RTL = rtl/mrc_clock_gate.sv rtl/mrc_sync.sv rtl/mrc_reset_sync.sv rtl/mrc_sram_2p_256x32.sv \
    rtl/mrc_sram_2p_512x32.sv rtl/mrc_input_register.sv rtl/mrc_align_buffer_deep.sv rtl/mrc_nco.sv \
    rtl/mrc_sincos_table.sv rtl/mrc_rotator.sv rtl/mrc_phase_detector.sv rtl/mrc_loop_filter.sv \
    rtl/mrc_weight_multiply.sv rtl/mrc_window_sum.sv rtl/mrc_accumulators.sv rtl/mrc_channel_deep.sv \
    rtl/mrc_register_port.sv rtl/mrc_revision.sv rtl/mrc_register_file.sv rtl/mrc_output_buffer.sv \
    rtl/mrc_combiner.sv rtl/mrc_correlator_lag.sv rtl/mrc_correlator.sv rtl/mrc_multiplier.sv \
    rtl/mrc_divider.sv rtl/mrc_weight_engine.sv rtl/mrc_acquisition.sv rtl/mrc_top_deep.sv
deep_smoke_fault = s/expect_read(8'h0B, 16'h3000,/expect_read(8'h0B, 16'h2000,/


# The same bench through a whole search, with channel 1 taking channel 0's
# samples 1,500 cycles late: pass 1 must find it and REBASE must set
# channel 0 to 1,500 and channel 1 to 0. A unit that picks the read word by
# index bit 9 must fail.
DEEP_ACQUISITION_ARGS = +cycles=340000 +lag=1500
deep_acquisition_fault = s/      bank1 <= next_read_index\[10\];/      bank1 <= next_read_index[9];/

.PHONY: deep-smoke deep-smoke-fault deep-acquisition deep-acquisition-fault
deep-smoke:
	@mkdir -p $(DEEP_SMOKE)/check
	@$(call deep_smoke_sim,$(DEEP_SMOKE)/check,$(DEEP_SMOKE_RTL) $(DEEP_SMOKE_BENCH)) > $(DEEP_SMOKE)/check/run.log 2>&1 \
	    || { tail -12 $(DEEP_SMOKE)/check/run.log; echo "deep-smoke: failed"; exit 1; }
	@grep '^deep-smoke' $(DEEP_SMOKE)/check/run.log
	@grep -qx "DEEP SMOKE PASS" $(DEEP_SMOKE)/check/run.log || { echo "deep-smoke: failed"; exit 1; }
	@echo "deep-smoke: DEEP SMOKE PASS"

deep-smoke-fault:
	@mkdir -p $(DEEP_SMOKE)/fault
	@sed "$(deep_smoke_fault)" $(DEEP_SMOKE_BENCH) > $(DEEP_SMOKE)/fault/mrc_deep_smoke_tb.sv
	@! cmp -s $(DEEP_SMOKE_BENCH) $(DEEP_SMOKE)/fault/mrc_deep_smoke_tb.sv || { echo "deep-smoke-fault: the copy is unchanged"; exit 1; }
	@echo "deep-smoke-fault: a copy that expects REVISION 0x2000"
	@if $(call deep_smoke_sim,$(DEEP_SMOKE)/fault,$(DEEP_SMOKE_RTL) $(DEEP_SMOKE)/fault/mrc_deep_smoke_tb.sv) \
	    > $(DEEP_SMOKE)/fault/run.log 2>&1; then echo "deep-smoke-fault: the wrong REVISION passed"; exit 1; fi
	@grep -F "REVISION reads 3000, expected 2000" $(DEEP_SMOKE)/fault/run.log && grep -x "DEEP SMOKE FAIL" $(DEEP_SMOKE)/fault/run.log
	@echo "deep-smoke-fault: the wrong REVISION is caught"

deep-acquisition:
	@mkdir -p $(DEEP_SMOKE)/acquisition
	@$(call deep_smoke_sim,$(DEEP_SMOKE)/acquisition,$(DEEP_SMOKE_RTL) $(DEEP_SMOKE_BENCH)) $(DEEP_ACQUISITION_ARGS) \
	    > $(DEEP_SMOKE)/acquisition/run.log 2>&1 || { tail -12 $(DEEP_SMOKE)/acquisition/run.log; echo "deep-acquisition: failed"; exit 1; }
	@grep -E '^deep-smoke: (cycle|[0-9]+ checked)' $(DEEP_SMOKE)/acquisition/run.log
	@grep -qx "DEEP SMOKE PASS" $(DEEP_SMOKE)/acquisition/run.log || { echo "deep-acquisition: failed"; exit 1; }
	@echo "deep-acquisition: DEEP SMOKE PASS"

deep-acquisition-fault:
	@mkdir -p $(DEEP_SMOKE)/acquisition-fault
	@sed "$(deep_acquisition_fault)" rtl/mrc_align_buffer_deep.sv > $(DEEP_SMOKE)/acquisition-fault/mrc_align_buffer_deep.sv
	@! cmp -s rtl/mrc_align_buffer_deep.sv $(DEEP_SMOKE)/acquisition-fault/mrc_align_buffer_deep.sv \
	    || { echo "deep-acquisition-fault: the copy is unchanged"; exit 1; }
	@echo "deep-acquisition-fault: a unit that picks the read word by index bit 9"
	@if $(call deep_smoke_sim,$(DEEP_SMOKE)/acquisition-fault,$(subst rtl/mrc_align_buffer_deep.sv,$(DEEP_SMOKE)/acquisition-fault/mrc_align_buffer_deep.sv,$(DEEP_SMOKE_RTL)) \
	    $(DEEP_SMOKE_BENCH)) $(DEEP_ACQUISITION_ARGS) > $(DEEP_SMOKE)/acquisition-fault/run.log 2>&1; then \
	    echo "deep-acquisition-fault: the wrong read word passed"; exit 1; fi
	@grep -F "is not rebased to offsets 1500 and 0" $(DEEP_SMOKE)/acquisition-fault/run.log && grep -x "DEEP SMOKE FAIL" $(DEEP_SMOKE)/acquisition-fault/run.log
	@echo "deep-acquisition-fault: the wrong read word is caught"

# The bank pin properties proved by induction for every input sequence. The
# open checker takes no concurrent assertions, so the proof reads a copy of
# the unit whose assertions are replaced by the immediate ones of
# formal/properties.svh, with the invariants the induction needs. A unit
# that reads a bank in consecutive cycles must fail the proof.
ALIGN_DEEP_FORMAL = $(CI)/align-deep-formal
ALIGN_DEEP_FORMAL_FILES = tests/align_deep/formal/align_deep.sby tests/align_deep/formal/mrc_clock_gate.sv \
    tests/align_deep/formal/mrc_sram_2p_512x32.sv
align_deep_formal_fault = s/ \&\& !read_made0;/;/

# $(call align_deep_formal,UNIT,FOLDER): the proof of UNIT in FOLDER
define align_deep_formal
	@rm -rf $(2) && mkdir -p $(2)
	@cp $(ALIGN_DEEP_FORMAL_FILES) $(2)/
	@sed '/^  \/\/ Ports never meet on one word$$/,$$d' $(1) | cat - tests/align_deep/formal/properties.svh > $(2)/mrc_align_buffer_deep.sv
	@! grep -q "assert property" $(2)/mrc_align_buffer_deep.sv && grep -q "bank0_read_kept: assert" $(2)/mrc_align_buffer_deep.sv \
	    || { echo "align-deep-formal: the unit's assertions were not replaced"; exit 1; }
endef

.PHONY: align-deep-formal align-deep-formal-fault
align-deep-formal:
	$(call align_deep_formal,$(ALIGN_DEEP_UNIT),$(ALIGN_DEEP_FORMAL)/check)
	@echo "align-deep-formal: proving the bank pin properties"
	@cd $(ALIGN_DEEP_FORMAL)/check && sby -f align_deep.sby prove > prove.log 2>&1 \
	    || { grep -E "failed assertion|DONE" $(ALIGN_DEEP_FORMAL)/check/prove.log; echo "align-deep-formal: failed"; exit 1; }
	@grep -E "successful proof|DONE" $(ALIGN_DEEP_FORMAL)/check/prove.log

align-deep-formal-fault:
	@mkdir -p $(ALIGN_DEEP_FORMAL)/fault-unit
	@sed "$(align_deep_formal_fault)" $(ALIGN_DEEP_UNIT) > $(ALIGN_DEEP_FORMAL)/fault-unit/mrc_align_buffer_deep.sv
	@! cmp -s $(ALIGN_DEEP_UNIT) $(ALIGN_DEEP_FORMAL)/fault-unit/mrc_align_buffer_deep.sv \
	    || { echo "align-deep-formal-fault: the copy is unchanged"; exit 1; }
	$(call align_deep_formal,$(ALIGN_DEEP_FORMAL)/fault-unit/mrc_align_buffer_deep.sv,$(ALIGN_DEEP_FORMAL)/fault)
	@echo "align-deep-formal-fault: a unit that reads bank 0 in consecutive cycles"
	@if cd $(ALIGN_DEEP_FORMAL)/fault && sby -f align_deep.sby prove > prove.log 2>&1; then \
	    echo "align-deep-formal-fault: the proof passed"; exit 1; fi
	@grep -F "failed assertion mrc_align_buffer_deep.bank0_read_spaced" $(ALIGN_DEEP_FORMAL)/fault/prove.log | head -1
	@echo "align-deep-formal-fault: the consecutive reads are caught"
