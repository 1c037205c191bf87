# Bad inputs that the metal-only stage and its patch writer must refuse

METAL_FAULTS = build/metal-faults
METAL_PARTITION = $(START_BUILD)/mrc_channel
METAL_LIBS_slow = $(SLOW_LIBS) $(METAL_PARTITION)/mrc_channel_slow.lib
METAL_LIBS_fast = $(FAST_LIBS) $(METAL_PARTITION)/mrc_channel_fast.lib

# $(call metal_eco,FOLDER,PATCH,LOG): the stage on a copy of the start, with
# the start's own partition views, writing into FOLDER
metal_eco = MECO_START=$(1)/meco_start.odb MECO_PATCH=$(2) $(call backend_env,mrc_top) FLOW_BUILD=$(1) \
    SLOW_LIBS="$(METAL_LIBS_slow)" FAST_LIBS="$(METAL_LIBS_fast)" $(call pnr,flow/mrc_top/meco.tcl,$(3))

# $(call metal_start,FOLDER): copy the start's top without its final views,
# so that a refused patch leaves none behind
define metal_start
	rm -rf $(1) && mkdir -p $(1)/logs $(1)/reports
	cp $(START_BUILD)/mrc_top/6_final.odb $(1)/meco_start.odb
endef

.PHONY: metal-eco-fault metal-patch-fault metal-proof-fault

# A patch that adds a cell besides its rewire must stop the stage before
# it routes, and leave no database
METAL_FAULT_ADD = $(METAL_FAULTS)/add_cell
METAL_FAULT_PATCH = eco/metal/fault_add_cell.tcl
METAL_FAULT_MESSAGE = may hold only metal_rewire lines and comments

metal-eco-fault: $(START)/layouts.key
	@$(call metal_start,$(METAL_FAULT_ADD))
	@echo "metal eco: $(METAL_FAULT_PATCH), a rewire and a new cell"
	@if $(call metal_eco,$(METAL_FAULT_ADD),$(METAL_FAULT_PATCH),$(METAL_FAULT_ADD)/stage.log) > /dev/null 2>&1; then \
	    echo "metal eco: the stage took a patch that adds a cell"; exit 1; fi
	@grep -F "$(METAL_FAULT_MESSAGE)" $(METAL_FAULT_ADD)/stage.log || \
	    { tail -5 $(METAL_FAULT_ADD)/stage.log; echo "metal eco: failed without '$(METAL_FAULT_MESSAGE)'"; exit 1; }
	@! grep -q "DRT-0194" $(METAL_FAULT_ADD)/stage.log || { echo "metal eco: the router ran on the refused patch"; exit 1; }
	@test ! -e $(METAL_FAULT_ADD)/6_final.odb || { echo "metal eco: the refused patch left a database"; exit 1; }
	@echo "metal eco: refused"

# The plan with the flag's clock moved onto the leaf of access_valid, which
# holds eight sinks already, must stop the writer
METAL_FAULT_FULL = $(METAL_FAULTS)/full_net
METAL_FULL_NET = clknet_leaf_83_clk_core

metal-patch-fault: $(START)/layouts.key
	@rm -rf $(METAL_FAULT_FULL) && mkdir -p $(METAL_FAULT_FULL)
	@awk -F'\t' -v OFS='\t' '$$1 == "flag" && $$3 == "CLK" { $$4 = "$(METAL_FULL_NET)" } { print }' \
	    $(METAL_PLAN) > $(METAL_FAULT_FULL)/plan.tsv
	@! cmp -s $(METAL_PLAN) $(METAL_FAULT_FULL)/plan.tsv || { echo "metal patch: the copy of the plan is unchanged"; exit 1; }
	@echo "metal patch: the flag's clock on $(METAL_FULL_NET)"
	@if $(call metal_patch,$(METAL_FAULT_FULL)/plan.tsv,$(METAL_FAULT_FULL)/metal.tcl) > $(METAL_FAULT_FULL)/writer.log 2>&1; then \
	    echo "metal patch: the writer took a full net"; exit 1; fi
	@grep "FAIL net $(METAL_FULL_NET) has 8 loads" $(METAL_FAULT_FULL)/writer.log || \
	    { tail -5 $(METAL_FAULT_FULL)/writer.log; echo "metal patch: failed for another reason"; exit 1; }
	@test ! -e $(METAL_FAULT_FULL)/metal.tcl || { echo "metal patch: the refused plan left a patch"; exit 1; }
	@echo "metal patch: refused"

# The patch with the next-state gate's A2 and B1 swapped routes like the
# good one, and the proof must find it different from the synthesized
# netlist
METAL_FAULT_SWAP = $(METAL_FAULTS)/swapped
METAL_SWAP_CELL = $(shell awk -F'\t' '$$1 == "next" { print $$2; exit }' $(METAL_PLAN))
metal_swap = awk -v cell='{$(METAL_SWAP_CELL)}' '$$1 == "metal_rewire" && $$2 == cell && $$3 == "A2" { $$3 = "B1"; print; next } \
    $$1 == "metal_rewire" && $$2 == cell && $$3 == "B1" { $$3 = "A2" } { print }'

metal-proof-fault: build/mrc_top/eco/metal.tcl build/mrc_top/synth.v
	@$(call metal_start,$(METAL_FAULT_SWAP))
	@$(metal_swap) build/mrc_top/eco/metal.tcl > $(METAL_FAULT_SWAP)/metal.tcl
	@test "$$(diff build/mrc_top/eco/metal.tcl $(METAL_FAULT_SWAP)/metal.tcl | grep -c '^>')" = 2 || \
	    { echo "metal proof: the copy does not swap exactly two pins"; exit 1; }
	@echo "metal proof: $(METAL_SWAP_CELL)'s A2 and B1 swapped"
	$(call metal_eco,$(METAL_FAULT_SWAP),$(METAL_FAULT_SWAP)/metal.tcl,$(METAL_FAULT_SWAP)/logs/6_final.log) > /dev/null
	@mkdir -p $(METAL_FAULT_SWAP)/eco && $(call layout_record,$(METAL_FAULT_SWAP)/eco/layout_registers.tsv)
	@if $(call eco_proof,mrc_top,build/mrc_top/synth.v,$(METAL_FAULT_SWAP)/final.v,$(METAL_FAULT_SWAP)/proof,$(METAL_LIBS_slow)) \
	    > $(METAL_FAULT_SWAP)/proof.log 2>&1; then echo "metal proof: the swapped pins passed"; exit 1; fi
	@grep "^differs: " $(METAL_FAULT_SWAP)/proof/verdict.txt || \
	    { tail -5 $(METAL_FAULT_SWAP)/proof.log; echo "metal proof: failed without a difference"; exit 1; }
	@echo "metal proof: the swapped pins are refuted"
