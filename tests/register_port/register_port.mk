# Register port unit testbench

# The port alone between the top's two reset synchronizers and a stand-in of
# the register file, with both resets swept in 1 ns steps across a transfer.
# REGISTER_PORT_RTL selects the folder of the port's RTL.
REGISTER_PORT ?= $(or $(CI),build/ci)/register-port
REGISTER_PORT_RTL ?= rtl
REGISTER_PORT_BENCH = tests/register_port/mrc_register_port_tb.sv
REGISTER_PORT_FILES = tests/register_port/kit_cells.sv $(REGISTER_PORT_RTL)/mrc_sync.sv \
    $(REGISTER_PORT_RTL)/mrc_reset_sync.sv $(REGISTER_PORT_RTL)/mrc_register_port.sv $(REGISTER_PORT_BENCH)
REGISTER_PORT_THREADS = 2

.PHONY: register-port
register-port:
	@rm -rf $(REGISTER_PORT) && mkdir -p $(REGISTER_PORT)
	@echo "register-port: building $(REGISTER_PORT_RTL)/mrc_register_port.sv with Verilator"
	@verilator --binary --timing --assert -j $(REGISTER_PORT_THREADS) --timescale 1ns/1ps -Wno-fatal \
	    --x-initial unique --x-assign unique --top-module mrc_register_port_tb --Mdir $(REGISTER_PORT)/obj \
	    -o bench $(REGISTER_PORT_FILES) > $(REGISTER_PORT)/build.log 2>&1 \
	    || { tail -20 $(REGISTER_PORT)/build.log; echo "register-port: FAIL (the build failed)"; exit 1; }
	@$(REGISTER_PORT)/obj/bench +verilator+seed+1 2>&1 | tee $(REGISTER_PORT)/run.log | grep --line-buffered -E '^(register-port|  )' || true
	@if tail -n 20 $(REGISTER_PORT)/run.log | grep -qx "REGISTER PORT PASS" && ! grep -q "REGISTER PORT FAIL" $(REGISTER_PORT)/run.log; then \
	    echo "register-port: PASS"; else tail -n 5 $(REGISTER_PORT)/run.log; echo "register-port: FAIL"; exit 1; fi
