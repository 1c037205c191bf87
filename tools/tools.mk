# Tool commands used by the flow

SYNTH_CMD = gatesyn tools/synth.tcl

# $(call pnr,SCRIPT,LOG)
pnr = laypnr -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# $(call equivalence,LEVEL,NETLIST,FOLDER,CLOCKS,HELD,REMOVED[,RTL,LIBS]): the
# level's own sources and Liberty where given, else the base's
equivalence = python3 tools/equivalence.py --top $(1) --netlist $(2) --out $(3) --clocks "$(4)" \
    --hold "$(5)" --remove "$(6)" --rtl "$(or $(strip $(7)),$(RTL_FILES))" --libs "$(or $(strip $(8)),$(SLOW_LIBS))" --threads $(THREADS)

# $(call four_state,RUN,FOLDER): one testbench run in the four-state simulator,
# from X, with the kit's cell and SRAM models
KIT_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_DIR)/verilog/$(SRAM).v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
four_state = poppy sim --timescale 1ns/1ps --top mrc_tb --seed 1 --threads 2 --cache $(2)/cache \
    +define+FUNCTIONAL $(KIT_MODELS) $(RTL_FILES) tb/mrc_tb.sv +test=$(1) +period_ns=6.25

# $(call activity_run,BENCH,FILES,FOLDER,PLUSARGS): one testbench run beside the
# register dump top rank_dump, from X, with the kit's cell and SRAM models
activity_run = poppy sim --timescale 1ns/1ps --top $(1) --top rank_dump --seed 1 --threads 2 --cache $(3)/cache \
    +define+FUNCTIONAL $(KIT_MODELS) $(2) +vcd_arrays $(4)

# $(call align_cosim,UNIT,FOLDER,PLUSARGS): release 1.3's delay-alignment
# buffer beside the one in UNIT under one random stimulus, compared every
# cycle, with the kit's cell and SRAM models
ALIGN_BENCH = rtl/mrc_clock_gate.sv rtl/mrc_sram_2p_256x32.sv tests/align/mrc_align_buffer_13.sv
align_cosim = poppy sim --timescale 1ns/1ps --top mrc_align_tb --seed 1 --threads 1 --cache $(2)/cache \
    +define+FUNCTIONAL $(KIT_MODELS) $(ALIGN_BENCH) $(1) tests/align/mrc_align_tb.sv $(3)

# Simulator for the scan shift through the routed netlists
SIM_CMD = poppy sim -nospecify --threads 2

# $(call align_deep_sim,UNIT,FOLDER,PLUSARGS): the deep delay-alignment
# buffer in UNIT against its read rule under one random stimulus, with the
# kit's cell and 512 x 32 SRAM models
ALIGN_DEEP_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ALIGN_DEEP_BENCH = rtl/mrc_clock_gate.sv rtl/mrc_sram_2p_512x32.sv
align_deep_sim = poppy sim --timescale 1ns/1ps --top mrc_align_deep_tb --seed 1 --threads 1 --cache $(2)/cache \
    +define+FUNCTIONAL $(ALIGN_DEEP_MODELS) $(ALIGN_DEEP_BENCH) $(1) tests/align_deep/mrc_align_deep_tb.sv $(3)

# $(call deep_smoke_sim,FOLDER,FILES): the derivative's levels and their
# smoke bench in FILES, with the kit's cell and SRAM models
deep_smoke_sim = poppy sim --timescale 1ns/1ps --top mrc_deep_smoke_tb --seed 1 --threads 2 --cache $(1)/cache \
    +define+FUNCTIONAL $(KIT_MODELS) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(2)

# $(call bench_run,BENCH,FILES,FOLDER,PLUSARGS): one run of a testbench in
# the four-state simulator, from X, with the kit's cell models and both
# two-port SRAM models
DEEP_KIT_MODELS = $(KIT_MODELS) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
bench_run = poppy sim --timescale 1ns/1ps --top $(1) --seed 1 --threads 2 --cache $(3)/cache \
    +define+FUNCTIONAL $(DEEP_KIT_MODELS) $(2) $(4)
