# Reset state in test mode through every scan chain

RESET_UNLOAD ?= $(BACKEND)/reset_unload
UNLOAD_CHANNEL ?= $(PARTITION)
UNLOAD_TOP ?= build/mrc_top
UNLOAD_LEFS = $(CELL_LEF) $(SRAM_LEF)
UNLOAD_RECORD ?= synth_registers.tsv

# Folders of each level's netlist, scan table and register record, the level's own first
unload_folders_mrc_channel = $(UNLOAD_CHANNEL)
unload_folders_mrc_top = $(UNLOAD_TOP) $(UNLOAD_CHANNEL)

# $(call unload,LEVEL,OUT,NETLISTS)
unload = python3 scripts/reset_unload.py --level $(1) --out $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
    $(foreach folder,$(unload_folders_$(1)),--chains $(folder)/$(SCAN_TABLE) --registers $(folder)/$(UNLOAD_RECORD)) \
    $(foreach folder,$(unload_spares_$(1)),--spares $(folder)) $(call used_spares,$(1)) \
    $(UNLOAD_LEFS:%=--lef %) --rtl "$(RTL_FILES)" --libs "$(SLOW_LIBS)" --models "$(SIM_MODELS)" --simulator "$(SIM_CMD)"
# Free spare flops are on no chain, so their lists go with the netlists
unload_spares_mrc_channel = $(SPARE_REPORTS)/mrc_channel_spares.tsv
unload_spares_mrc_top = $(SPARE_REPORTS)/mrc_top_spares.tsv $(SPARE_REPORTS)/mrc_channel_spares.tsv
unload_netlists = $(foreach folder,$(unload_folders_$(1)),$(folder)/final.v)

.PHONY: reset-unload reset-unload-fault reset-unload-used-fault reset-unload-mutants

# Both levels run even when the partition fails
reset-unload: spare-lists
	@test -n "$(SIM_CMD)" || { echo "reset unload: no simulator, SIM_CMD is not set"; exit 1; }
	@failed=""; \
	$(call unload,mrc_channel,$(RESET_UNLOAD)/mrc_channel,$(call unload_netlists,mrc_channel)) || failed="$$failed mrc_channel"; \
	$(call unload,mrc_top,$(RESET_UNLOAD)/mrc_top,$(call unload_netlists,mrc_top)) || failed="$$failed mrc_top"; \
	if [ -n "$$failed" ]; then echo "reset unload: failed:$$failed"; exit 1; fi; echo "reset unload: both levels pass"

# A partition netlist with the reset of one flop tied high must fail, and name that flop
UNLOAD_FAULT_FLOP ?= u_nco.phase[5]
unload_fault_pattern = $(subst .,\.,$(subst [,\[,$(subst ],\],$(UNLOAD_FAULT_FLOP))))
reset-unload-fault:
	@test -n "$(SIM_CMD)" || { echo "reset unload: no simulator, SIM_CMD is not set"; exit 1; }
	@mkdir -p $(RESET_UNLOAD)/fault
	@sed '/$(unload_fault_pattern)\$$_/,/RESET_B/s/\.RESET_B([^)]*)/.RESET_B(1\x27b1)/' $(UNLOAD_CHANNEL)/final.v \
	    > $(RESET_UNLOAD)/fault/final.v
	@tied=$$(grep -c 'RESET_B(1.b1)' $(RESET_UNLOAD)/fault/final.v); test "$$tied" = 1 || \
	    { echo "reset unload: $$tied flops tied in the copy, not one $(UNLOAD_FAULT_FLOP)"; exit 1; }
	@echo "reset unload: a partition netlist with RESET_B of $(UNLOAD_FAULT_FLOP) tied high"
	@if $(call unload,mrc_channel,$(RESET_UNLOAD)/fault,$(RESET_UNLOAD)/fault/final.v) > /dev/null; then \
	    echo "reset unload: the flop without reset passed"; exit 1; fi
	@grep MISMATCH $(RESET_UNLOAD)/fault/reset_unload.log | grep -F ' $(UNLOAD_FAULT_FLOP)$$_' || \
	    { tail -3 $(RESET_UNLOAD)/fault/reset_unload.log; echo "reset unload: the failure does not name $(UNLOAD_FAULT_FLOP)"; exit 1; }
	@echo "reset unload: the flop without reset is found"

# A record of used spares whose flop stands for a register of the top must
# fail the partition's unload, which finds no such register in its RTL
UNLOAD_USED_REGISTER = u_register_file.fade_seen
unload_used_message = the RTL has no register $(UNLOAD_USED_REGISTER)

reset-unload-used-fault:
	@mkdir -p $(RESET_UNLOAD)/used_fault
	@flop=$$(awk '$$1 == "sg13g2_sdfrbpq_1" && $$2 ~ /^spare_/ { print $$2; exit }' $(UNLOAD_CHANNEL)/final.v); \
	test -n "$$flop" || { echo "reset unload: $(UNLOAD_CHANNEL)/final.v has no spare flop"; exit 1; }; \
	{ printf 'instance\tmaster\tterm\tregister\tpolarity\treset\n'; \
	  printf '%s\tsg13g2_sdfrbpq_1\tflag\t$(UNLOAD_USED_REGISTER)\tsame\t0\n' $$flop; } > $(RESET_UNLOAD)/used_fault/used.tsv; \
	echo "reset unload: a partition record that puts $$flop to use for $(UNLOAD_USED_REGISTER)"
	@if $(call unload,mrc_channel,$(RESET_UNLOAD)/used_fault,$(call unload_netlists,mrc_channel)) \
	    --used $(RESET_UNLOAD)/used_fault/used.tsv > /dev/null; then \
	    echo "reset unload: the record passed"; exit 1; fi
	@grep -F "$(unload_used_message)" $(RESET_UNLOAD)/used_fault/reset_unload.log || \
	    { tail -3 $(RESET_UNLOAD)/used_fault/reset_unload.log; echo "reset unload: failed without '$(unload_used_message)'"; exit 1; }
	@echo "reset unload: refused"

# The mutants of sign-off that survive because one register never resets
UNLOAD_MUTANTS_mrc_channel = u_weight_multiply.product_valid u_accumulators.valid1 u_weight_multiply.wsample \
    u_accumulators.error_i_term u_rotator.rotated_valid u_align_buffer.in_range2 u_rotator.product_valid \
    u_loop_filter.error_history
UNLOAD_MUTANTS_mrc_top = u_weight_engine.operand_b u_weight_engine.power

reset-unload-mutants: spare-lists
	@test -n "$(SIM_CMD)" || { echo "reset unload: no simulator, SIM_CMD is not set"; exit 1; }
	@rm -f $(RESET_UNLOAD)/mutants.txt $(LEVELS:%=$(RESET_UNLOAD)/mutants/%/mutants.tsv)
	$(call unload,mrc_channel,$(RESET_UNLOAD)/mutants/mrc_channel,$(call unload_netlists,mrc_channel)) \
	    $(UNLOAD_MUTANTS_mrc_channel:%=--mutant %)
	$(call unload,mrc_top,$(RESET_UNLOAD)/mutants/mrc_top,$(call unload_netlists,mrc_top)) \
	    $(UNLOAD_MUTANTS_mrc_top:%=--mutant %)
	@awk -F '\t' 'BEGIN { printf "%-44s  %-11s  %10s  %s\n", "Register", "Level", "Flops tied", "Unload" } \
	    { printf "%-44s  %-11s  %10d  %s\n", $$1, $$2, $$3, $$4 }' \
	    $(LEVELS:%=$(RESET_UNLOAD)/mutants/%/mutants.tsv) > $(RESET_UNLOAD)/mutants.txt
	@cat $(RESET_UNLOAD)/mutants.txt
