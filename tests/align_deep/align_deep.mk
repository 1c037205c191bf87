# Deep delay-alignment buffer

# The unit against the read rule of the derivative, every output in every
# cycle of a random run with resets and offset moves, and mutated copies
# that must fail. The run fails too where the stimulus leaves a class of
# sample, a listed offset or a full ring unreached.
ALIGN_DEEP = $(CI)/align-deep
ALIGN_DEEP_UNIT = rtl/mrc_align_buffer_deep.sv
ALIGN_DEEP_CYCLES = 1000000
ALIGN_DEEP_SEED = 1

ALIGN_DEEP_MUTANTS = same_word early_load no_block
align_deep_mutant_same_word = s/assign same_word = (delay_offset == offset) || (delay_offset == offset + 11'd1);/assign same_word = (delay_offset == offset);/
align_deep_mutant_early_load = s/load_word0 <= read_pending0;/load_word0 <= read_made0;/
align_deep_mutant_no_block = s/ \&\& !read_made0;/;/

CI_STEPS += align-deep align-deep-mutants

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
