# Timing exception report of both levels

EXCEPTIONS ?= build/backend/exceptions
EXCEPTION_BUILD ?= build
EXCEPTION_SPEF ?= final_slow.spef
EXCEPTION_MODES = func shift flow
EXCEPTION_RUNS = $(foreach level,mrc_channel mrc_top,$(foreach mode,$(EXCEPTION_MODES),$(level).$(mode)))
EXCEPTION_LIBS_mrc_channel = $(SLOW_LIBS)
EXCEPTION_LIBS_mrc_top = $(SLOW_LIBS) $(EXCEPTION_BUILD)/mrc_channel/mrc_channel_slow.lib

# $(call exception_session,LEVEL,MODE,SDC,OUT)
exception_session = EXCEPTION_LEVEL=$(1) EXCEPTION_MODE=$(2) EXCEPTION_BUILD=$(EXCEPTION_BUILD)/$(1) \
    EXCEPTION_SPEF=$(EXCEPTION_BUILD)/$(1)/$(EXCEPTION_SPEF) EXCEPTION_SDC=$(3) EXCEPTION_OUT=$(4) \
    EXCEPTION_LIBS="$(EXCEPTION_LIBS_$(1))" sta -no_init -no_splash -exit scripts/exception_report.tcl

.PHONY: exception-report exception-report-fault

# Every exception of each level and mode, and no same-clock register path
# under one. The sessions are independent, so make -j2 runs two at a time.
exception-report: $(EXCEPTION_RUNS:%=$(EXCEPTIONS)/%.log)
	@grep -h '^exceptions: PASS' $(EXCEPTION_RUNS:%=$(EXCEPTIONS)/%.log)
	@echo "exceptions: no same-clock register path is excepted at either level"

$(EXCEPTIONS)/%.log: FORCE
	@mkdir -p $(EXCEPTIONS) && rm -f $@
	$(call exception_session,$(basename $*),$(subst .,,$(suffix $*)),constraints/$(basename $*).sdc,$(EXCEPTIONS)/$*) \
	    > $@ 2>&1 || { tail -n 5 $@; exit 1; }
	@tail -n 1 $@

# A false path between two registers of clk_core must fail the report
EXCEPTION_FAULT = set_false_path -from [get_cells {u_output_buffer.write_pointer\[0\]*}] \
    -to [get_cells {u_output_buffer.write_pointer\[1\]*}]

exception-report-fault:
	@mkdir -p $(EXCEPTIONS)/fault
	@{ cat constraints/mrc_top.sdc; echo '$(EXCEPTION_FAULT)'; } > $(EXCEPTIONS)/fault/mrc_top.sdc
	@echo "exceptions: a false path from one clk_core register to another"
	@if $(call exception_session,mrc_top,func,$(EXCEPTIONS)/fault/mrc_top.sdc,$(EXCEPTIONS)/fault/mrc_top.func) \
	    > $(EXCEPTIONS)/fault/mrc_top.func.log 2>&1; then echo "exceptions: the false path passed"; exit 1; fi
	@grep 'inside clk_core' $(EXCEPTIONS)/fault/mrc_top.func.txt
	@echo "exceptions: the false path is found"
