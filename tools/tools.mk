# Tool commands used by the flow

SYNTH_CMD = gatesyn tools/synth.tcl

# $(call pnr,SCRIPT,LOG)
pnr = laypnr -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# $(call equivalence,LEVEL,NETLIST,FOLDER,CLOCKS,HELD,REMOVED)
equivalence = python3 tools/equivalence.py --top $(1) --netlist $(2) --out $(3) --clocks "$(4)" \
    --hold "$(5)" --remove "$(6)" --rtl "$(RTL_FILES)" --libs "$(SLOW_LIBS)" --threads $(THREADS)
