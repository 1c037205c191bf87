# Equivalence proof of the top's functional ECO

# What each level's proof compares. The scan chains exist only in the
# layout, so scan_en is held at 0 and the scan outputs are left out.
ECO_PROOF_CLOCKS_mrc_top = clk_core clk_dec clk_reg
ECO_PROOF_CLOCKS_mrc_channel = clk_core
ECO_PROOF_HELD = scan_en=0
ECO_PROOF_REMOVED = scan_out

# Release 1.2's run holds both ends: release 1.1.1's routed top, rebuilt by
# its nested build, and the netlist synthesized from release 1.2's RTL
PROOF_RUN = build/eco-proof
PROOF_RELEASE ?= build/release-1.2/build
PROOF_START = $(PROOF_RELEASE)/release-1.1.1/build/mrc_top
PROOF_GOLDEN = $(PROOF_RELEASE)/mrc_top/synth.v
PROOF_PARTITION = $(PROOF_RELEASE)/mrc_channel
PROOF_LIBS_slow = $(SLOW_LIBS) $(PROOF_PARTITION)/mrc_channel_slow.lib
PROOF_LIBS_fast = $(FAST_LIBS) $(PROOF_PARTITION)/mrc_channel_fast.lib
PROOF_RELEASE_FILES = $(PROOF_START)/6_final.odb $(PROOF_START)/final.def $(PROOF_START)/final.v \
    $(PROOF_START)/eco/layout_registers.tsv $(PROOF_GOLDEN) $(dir $(PROOF_GOLDEN))synth_registers.tsv \
    $(PROOF_PARTITION)/mrc_channel_slow.lib $(PROOF_PARTITION)/mrc_channel_fast.lib
PROOF_STAGE_INPUTS = $(PROOF_START)/6_final.odb $(PROOF_START)/final.def $(PROOF_START)/eco/layout_registers.tsv \
    $(PROOF_LIBS_slow) $(PROOF_LIBS_fast)
PROOF_STAGE_LIB = $(BACKEND_LIB) flow/lib/functional_eco.tcl flow/mrc_top/setup.tcl flow/mrc_top/feco.tcl constraints/mrc_top.sdc
PROOF_WRITER = eco/proof/write_netlist.tcl

# Both patches name their cells and nets with release 1.2's prefix
PROOF_PREFIX = eco12_

# $(call proof,CANDIDATE,GOLDEN,FOLDER)
proof = $(call eco_proof,mrc_top,$(2),$(1),$(3),$(PROOF_LIBS_slow))

$(PROOF_RELEASE_FILES):
	@echo "eco proof: $@ is missing, release 1.2's build writes it"; exit 1

# Every step runs at four threads whoever calls it, so that the stage's
# layout repeats
functional-eco-proof functional-eco-proof-fault eco-proof-writer: override THREADS = 4

# The netlist that the writer makes of the start database must prove equal
# to the one that the start's own flow wrote, before a patched one is trusted
$(PROOF_RUN)/start/6_final.v: $(PROOF_START)/6_final.odb $(PROOF_WRITER)
	@mkdir -p $(dir $@)
	PROOF_DATABASE=$< PROOF_NETLIST=$@ $(call pnr,$(PROOF_WRITER),$(PROOF_RUN)/start/netlist.log)

.PHONY: eco-proof-writer
eco-proof-writer: $(PROOF_RUN)/start/6_final.v $(PROOF_START)/final.v $(PROOF_LIBS_slow)
	$(call proof,$<,$(PROOF_START)/final.v,$(PROOF_RUN)/start/proof)

# $(call proof_stage,NAME,PATCH): the functional stage on the start with
# PATCH, in a folder of its own, and the netlist of its database. Neither
# patch adds a flop, so the start's register record holds for the result.
define proof_stage
$(PROOF_RUN)/$(1)/6_1_feco.odb: $(2) $(PROOF_STAGE_INPUTS) $(PROOF_STAGE_LIB)
	@! grep -E "^eco_cell .* sg13g2_(s?df|dl[hl]|[a-z]*lgcp)" $(2) || { echo "eco proof: $(2) adds flops"; exit 1; }
	rm -rf $(PROOF_RUN)/$(1) && mkdir -p $(PROOF_RUN)/$(1)/logs $(PROOF_RUN)/$(1)/eco
	ECO_START=$(PROOF_START)/6_final.odb ECO_PATCH=$(2) ECO_PREFIX=$(PROOF_PREFIX) ECO_START_DEF=$(PROOF_START)/final.def \
	    $$(call backend_env,mrc_top) FLOW_BUILD=$(PROOF_RUN)/$(1) SLOW_LIBS="$$(PROOF_LIBS_slow)" FAST_LIBS="$$(PROOF_LIBS_fast)" \
	    $$(call pnr,flow/mrc_top/feco.tcl,$(PROOF_RUN)/$(1)/logs/6_1_feco.log)
	cp $(PROOF_START)/eco/layout_registers.tsv $(PROOF_RUN)/$(1)/eco/layout_registers.tsv

$(PROOF_RUN)/$(1)/6_1_feco.v: $(PROOF_RUN)/$(1)/6_1_feco.odb $(PROOF_WRITER)
	PROOF_DATABASE=$$< PROOF_NETLIST=$$@ $$(call pnr,$(PROOF_WRITER),$(PROOF_RUN)/$(1)/logs/netlist.log)
endef

$(eval $(call proof_stage,release-1.2,eco/proof/release-1.2.patch.tcl))
$(eval $(call proof_stage,release-1.2-first,eco/proof/release-1.2-first.patch.tcl))

# Release 1.2's top patch must pass
.PHONY: functional-eco-proof
functional-eco-proof: $(PROOF_RUN)/release-1.2/6_1_feco.v $(PROOF_RELEASE_FILES) eco-proof-writer
	$(call proof,$<,$(PROOF_GOLDEN),$(PROOF_RUN)/release-1.2/proof)

# Release 1.2's first read-path patch, which random vectors passed and
# sign-off refuted at read-data bits 0 and 2, must fail with a difference
# there. A crash or no answer fails this target.
PROOF_FAULT = $(PROOF_RUN)/release-1.2-first
PROOF_FAULT_POINTS = u_register_file.access_rdata[0] u_register_file.access_rdata[2]

.PHONY: functional-eco-proof-fault
functional-eco-proof-fault: $(PROOF_FAULT)/6_1_feco.v $(PROOF_RELEASE_FILES) eco-proof-writer
	@rm -f $(PROOF_FAULT)/proof/verdict.txt
	@echo "eco proof: release 1.2's first read-path patch against release 1.2's netlist"
	@status=0; $(call proof,$<,$(PROOF_GOLDEN),$(PROOF_FAULT)/proof) > $(PROOF_FAULT)/proof.log 2>&1 || status=$$?; \
	    case $$status in \
	    0) echo "eco proof: the refuted patch passed"; exit 1 ;; \
	    1) ;; \
	    *) tail -5 $(PROOF_FAULT)/proof.log; echo "eco proof: no difference found (exit $$status)"; exit 1 ;; \
	    esac
	@grep -q "^mrc_top not equivalent" $(PROOF_FAULT)/proof/verdict.txt || \
	    { tail -5 $(PROOF_FAULT)/proof.log; echo "eco proof: no verdict of a difference"; exit 1; }
	@grep "^differs" $(PROOF_FAULT)/proof/verdict.txt
	@$(foreach point,$(PROOF_FAULT_POINTS),grep -qF '$(point)' $(PROOF_FAULT)/proof/verdict.txt || \
	    { echo "eco proof: $(point) is not among the differing points"; exit 1; };)
	@echo "eco proof: the refuted patch fails"
