include = ["signoff/mrc_top_deep.limits.toml", "signoff/mrc_top_deep.power.toml"]
design = "designs/mrc_top_deep.json"
patience = 3

[files]
synth = "build/mrc_top_deep/synth.v"
def = "build/mrc_top_deep/final.def"
gds = "build/mrc_top_deep/final.gds"

# The supply feed points are generated from the routed top, and must be the
# ones of this layout
[[rebuilt]]
committed = "signoff/mrc_top_deep.power.toml"
built = "build/mrc_top_deep/reports/power_sources.toml"

# Power at 160 MHz over the workload's last 16,384 cycles, four partitions
# included: the base block's goal
[[goal]]
figure = "power_mw"
max = 90.0

# Setup margin at the slow corner for 6.25 ns, kept for metal-only changes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25

# Count the workload's last 16,384 cycles, all in tracking, which the
# testbench prints as its window
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition's alignment SRAM, which its RTL instantiates
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mrc_channel_deep"
lef = "build/mrc_channel_deep/mrc_channel_deep.lef"
gds = "build/mrc_channel_deep/final.gds"
lib = { slow = "build/mrc_channel_deep/mrc_channel_deep_slow.lib", typical = "build/mrc_channel_deep/mrc_channel_deep_typ.lib", fast = "build/mrc_channel_deep/mrc_channel_deep_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mrc_top_deep.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_top_deep.sdc"]
vars = { MRC_MODE = "shift" }

# Scan ports in mission mode take half the period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

# Functional ports keep their budgets at the tester's clock
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# Resets: each port is released through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2", "u_register_port.u_core_ready_sync.stage1", "u_register_port.u_core_ready_sync.stage2"]
modes = ["func"]
reason = "core reset port into its synchronizer, and into the register port's core-ready synchronizer, which it clears at once so that no request is taken while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_reset_dec.stage1", "u_reset_dec.stage2"]
modes = ["func"]
reason = "decoder reset port into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
modes = ["func"]
reason = "register-port reset port into its synchronizer"

# Reset state of one domain, seen by the other
[[crossing]]
scheme = "reset"
from = ["u_output_buffer.core_alive", "u_output_buffer.dec_alive", "u_register_port.core_alive"]
reason = "each side's reset is crossed into the other through a two-stage synchronizer, so either reset empties the buffer and clears the handshake"

# Pointers and handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_output_buffer.read_gray", "u_output_buffer.write_gray", "u_register_port.acknowledge_level", "u_register_port.request_level"]
reason = "Gray-coded buffer pointers and the register port's four-phase request and acknowledge levels"

# Data held stable behind the handshake
[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_wdata", "u_register_port.request_write"]
reason = "held in clk_reg registers without reset, loaded only when the port takes a request, before the request level rises, and read by the core only in the access strobe that the synchronized request level starts; a port reset clears the request level but leaves them unchanged"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "held by the register file from the access until the next one, and captured on clk_reg only after the synchronized acknowledge level is seen"

# Test mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dec_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the synchronizers pass their reset ports straight through, so the tester drives every reset directly while the clocks are stopped"

# Acquisition outcomes at the ports: the threshold's reset value, the first
# weights in tracking, the decoder stream across moves, and a found channel
# that REBASE must drop because the spread exceeds the range
[[extra_bench]]
top = "mrc_acquisition_deep_tb"
files = ["tb/mrc_acquisition_deep_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=threshold", "+test=first_weights", "+test=dark", "+test=far", "+test=fade", "+test=spread"]

# Register transfers that meet a reset: a request raised in a core reset,
# a retry raised at once after a cut, a read cut by a core reset and a port
# reset in a write, each swept over every quarter clk_reg cycle
[[extra_bench]]
top = "mrc_port_reset_deep_tb"
files = ["tb/mrc_port_reset_deep_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=hold", "+test=retry", "+test=read", "+test=port_reset", "+test=test_mode"]

# Symbol phase across moves, with the shaped waveform: odd and even shifts
# with channel 3 on noise alone, and channel 3 joining in the raised
# position after an odd move
[[extra_bench]]
top = "mrc_move_phase_deep_tb"
files = ["tb/mrc_move_phase_deep_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=odd", "+test=even", "+test=join"]

# An acquisition stop performed in the cycle of an odd move's offset load
# and phase toggle (V0 + 1), found by restarting the odd case for each
# trial and bisecting the stop time in steps under one clk_core period;
# every stop must leave offsets and symbol phase that belong together, and
# the symbols must be right once MANUAL is written back. A block of its
# own, since its trials take longer than the other runs together.
[[extra_bench]]
top = "mrc_move_phase_deep_tb"
files = ["tb/mrc_move_phase_deep_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=stop"]
