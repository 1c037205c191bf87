# Tool commands used by the flow

SYNTH_CMD = gatesyn tools/synth.tcl

# $(call pnr,SCRIPT,LOG)
pnr = laypnr -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)
