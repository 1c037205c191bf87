# Metal-only ECO of the top, as a dry run on a copy of a routed start

# The start is this release's routed top
METAL_START ?= build
METAL_RUN ?= build/metal-dry-run
METAL_PARTITION = $(METAL_START)/mrc_channel
METAL_LIBS_slow = $(SLOW_LIBS) $(METAL_PARTITION)/mrc_channel_slow.lib
METAL_LIBS_fast = $(FAST_LIBS) $(METAL_PARTITION)/mrc_channel_fast.lib
METAL_GDS_LEFS = $(GDS_LEFS_mrc_channel) $(METAL_PARTITION)/mrc_channel.lef
METAL_GDS_VIEWS = $(METAL_PARTITION)/final.gds $(CELL_GDS) $(SRAM_GDS)

# $(call metal_eco,FOLDER,PATCH,LOG): the stage on the copied start, with the
# start's own partition views, writing into FOLDER
metal_eco = MECO_START=$(METAL_RUN)/meco_start.odb MECO_PATCH=$(2) $(call backend_env,mrc_top) FLOW_BUILD=$(1) \
    SLOW_LIBS="$(METAL_LIBS_slow)" FAST_LIBS="$(METAL_LIBS_fast)" $(call pnr,flow/mrc_top/meco.tcl,$(3))

.PHONY: metal-start metal-eco metal-eco-fault
metal-start: $(METAL_RUN)/meco_start.odb

# Copy the start's top, and keep its final database and DEF under other
# names, so that a refused patch leaves no final view behind
$(METAL_RUN)/meco_start.odb: $(METAL_START)/mrc_top/6_final.odb
	rm -rf $(METAL_RUN) && mkdir -p $(dir $(METAL_RUN))
	cp -a $(METAL_START)/mrc_top $(METAL_RUN)
	cd $(METAL_RUN) && mv final.def meco_start.def && rm -f 6_final.def final.v final.sdc final_*.spef final.gds
	mv $(METAL_RUN)/6_final.odb $@

# Apply METAL_PATCH to the copy and write the GDS as the flow does
metal-eco: $(METAL_RUN)/meco_start.odb
	@test -n "$(METAL_PATCH)" || { echo "metal eco: give the patch as METAL_PATCH"; exit 1; }
	@rm -f $(METAL_RUN)/6_final.* $(METAL_RUN)/final.* $(METAL_RUN)/final_*.spef
	@mkdir -p $(METAL_RUN)/logs
	$(call metal_eco,$(METAL_RUN),$(METAL_PATCH),$(METAL_RUN)/logs/6_final.log)
	klayout -zz -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd def_in=$(METAL_RUN)/final.def \
	    -rd lefs="$(METAL_GDS_LEFS)" -rd gds_in="$(METAL_GDS_VIEWS)" -rd top=mrc_top \
	    -rd 'allow_empty_cells=$(GDS_EMPTY_CELLS)' -rd out=$(METAL_RUN)/final.gds -r $(GDS_SCRIPT) \
	    > $(METAL_RUN)/logs/gds.log 2>&1 || { cat $(METAL_RUN)/logs/gds.log; exit 1; }
	@grep '^gds:' $(METAL_RUN)/logs/gds.log

# A patch that adds a cell besides its rewire must stop the stage before
# it routes, and leave no database
METAL_FAULT = $(METAL_RUN)/fault
METAL_FAULT_PATCH = eco/metal/fault_add_cell.tcl
METAL_FAULT_MESSAGE = may hold only metal_rewire lines and comments

metal-eco-fault: $(METAL_RUN)/meco_start.odb
	@rm -rf $(METAL_FAULT) && mkdir -p $(METAL_FAULT)
	@echo "metal eco: $(METAL_FAULT_PATCH), a rewire and a new cell"
	@if $(call metal_eco,$(METAL_FAULT),$(METAL_FAULT_PATCH),$(METAL_FAULT)/stage.log) > /dev/null 2>&1; then \
	    echo "metal eco: the stage took a patch that adds a cell"; exit 1; fi
	@grep -F "$(METAL_FAULT_MESSAGE)" $(METAL_FAULT)/stage.log || \
	    { tail -5 $(METAL_FAULT)/stage.log; echo "metal eco: failed without '$(METAL_FAULT_MESSAGE)'"; exit 1; }
	@! grep -q "DRT-0194" $(METAL_FAULT)/stage.log || { echo "metal eco: the router ran on the refused patch"; exit 1; }
	@test ! -e $(METAL_FAULT)/6_final.odb || { echo "metal eco: the refused patch left a database"; exit 1; }
	@echo "metal eco: refused"

# The dry run: the metal revision stepped to 0x01 on a copy of the routed
# top, with the netlist synthesized from the RTL at that revision for the
# equivalence check. Its own sign-off configuration judges it.
METAL_REVISION = 0x01
METAL_SYNTH = build/metal-dry-run-synth
METAL_DRY_PATCH = $(METAL_RUN)/revision.patch.tcl

$(METAL_SYNTH)/synth.v: $(RTL_FILES) constraints/mrc_top.sdc tools/synth.tcl
	$(call run_synth,mrc_top,$(METAL_SYNTH),REVISION_METAL=8'h$(patsubst 0x%,%,$(METAL_REVISION)))

.PHONY: metal-dry-run signoff-metal-dry-run
metal-dry-run: $(METAL_RUN)/meco_start.odb $(METAL_SYNTH)/synth.v
	python3 scripts/metal_revision_patch.py --def $(METAL_RUN)/meco_start.def --metal $(METAL_REVISION) --out $(METAL_DRY_PATCH)
	$(MAKE) --no-print-directory metal-eco METAL_PATCH=$(METAL_DRY_PATCH)
	cp $(METAL_SYNTH)/synth.v $(METAL_RUN)/synth.v

signoff-metal-dry-run:
	signoff run signoff/mrc_top_metal_dry.toml --only frozen,equiv,timing,decks -j $(THREADS) --out build/signoff/mrc_top_metal_dry
