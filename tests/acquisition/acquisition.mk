# Acquisition controller mutants

# Each mutant below passed every bench in CI before the run named with it
# was added. Both products' acquisition benches run that run on the
# controller as it is, which must pass, and on a copy with the mutant,
# which must fail at the named check.
ACQUISITION = $(or $(CI),build/ci)/acquisition-mutants
ACQUISITION_UNIT = rtl/mrc_acquisition.sv
ACQUISITION_PRODUCTS = base deep
ACQUISITION_MUTANTS = keep_found
acquisition_bench_base = mrc_acquisition_tb
acquisition_bench_deep = mrc_acquisition_deep_tb
acquisition_files_base = $(RTL_FILES) tb/mrc_acquisition_tb.sv
acquisition_files_deep = $(RTL_FILES_DEEP) tb/mrc_acquisition_deep_tb.sv

# REBASE keeps every found channel, whatever the spread
acquisition_mutant_keep_found = s/assign test_keep      = found\[test_channel\] \&\& (/assign test_keep      = found[test_channel] || (/
acquisition_run_keep_found = spread
acquisition_check_keep_found = found [01]* after REBASE

# $(call acquisition_run,PRODUCT,FILES,FOLDER,RUN)
acquisition_run = $(call bench_run,$(acquisition_bench_$(1)),$(2),$(3),+incdir+tb +test=$(4) +period_ns=6.25) > $(3)/run.log 2>&1

.PHONY: acquisition-mutants
acquisition-mutants:
	@rm -rf $(ACQUISITION) && mkdir -p $(ACQUISITION)
	@$(foreach mutant,$(ACQUISITION_MUTANTS),mkdir -p $(ACQUISITION)/$(mutant) && \
	    sed "$(acquisition_mutant_$(mutant))" $(ACQUISITION_UNIT) > $(ACQUISITION)/$(mutant)/mrc_acquisition.sv && \
	    test "$$(diff $(ACQUISITION_UNIT) $(ACQUISITION)/$(mutant)/mrc_acquisition.sv | grep -c '^>')" = 1 \
	    || { echo "acquisition-mutants: $(mutant) does not change exactly one line"; exit 1; };)
	@$(foreach product,$(ACQUISITION_PRODUCTS),$(foreach mutant,$(ACQUISITION_MUTANTS),\
	    echo "acquisition-mutants: $(product): run $(acquisition_run_$(mutant)) on the controller as it is" && \
	    mkdir -p $(ACQUISITION)/$(product)-$(mutant)-unchanged && \
	    { $(call acquisition_run,$(product),$(acquisition_files_$(product)),$(ACQUISITION)/$(product)-$(mutant)-unchanged,$(acquisition_run_$(mutant))) || true; } && \
	    { grep -qx "BENCH PASS" $(ACQUISITION)/$(product)-$(mutant)-unchanged/run.log \
	      || { tail -5 $(ACQUISITION)/$(product)-$(mutant)-unchanged/run.log; echo "acquisition-mutants: $(product): the unchanged controller failed"; exit 1; }; } && \
	    echo "acquisition-mutants: $(product): mutant $(mutant), run $(acquisition_run_$(mutant))" && \
	    mkdir -p $(ACQUISITION)/$(product)-$(mutant) && \
	    { $(call acquisition_run,$(product),$(patsubst $(ACQUISITION_UNIT),$(ACQUISITION)/$(mutant)/mrc_acquisition.sv,$(acquisition_files_$(product))),$(ACQUISITION)/$(product)-$(mutant),$(acquisition_run_$(mutant))) || true; } && \
	    { ! grep -qx "BENCH PASS" $(ACQUISITION)/$(product)-$(mutant)/run.log \
	      || { echo "acquisition-mutants: $(product): mutant $(mutant) passed"; exit 1; }; } && \
	    { grep -m1 "^check failed: .*$(acquisition_check_$(mutant))" $(ACQUISITION)/$(product)-$(mutant)/run.log \
	      && grep -m1 "^BENCH FAIL" $(ACQUISITION)/$(product)-$(mutant)/run.log \
	      || { tail -5 $(ACQUISITION)/$(product)-$(mutant)/run.log; echo "acquisition-mutants: $(product): mutant $(mutant) did not fail at its check"; exit 1; }; } &&)) true
	@echo "acquisition-mutants: every mutant is caught"
