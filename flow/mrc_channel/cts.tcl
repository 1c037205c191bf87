# mrc_channel clock tree

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/register_groups.tcl
source flow/lib/sram_clock.tcl
source flow/mrc_channel/setup.tcl

load_corners 3_place
read_constraints
set_routing_layers -signal $signal_layers

# Free the SRAM registers and gate groups, which the tree builder packs
# poorly around. Take the buffer chains off the registers' resets, and put
# each clock gate at the centre of its registers.
release_gate_groups
release_sram_registers
unchain_sram_resets
centre_clock_gates
detailed_placement

# Build the tree from the clock pin in the middle of the south edge. Leaves
# keep to the fanout limit of 8, which binds clock nets on this kit too.
set clock_max_skew 0.25

# Cluster the sinks by place alone. Timing-driven clusters split the leaves
# to spend skew on setup, which left most leaves at 5 to 7 sinks and took
# 483 buffers where geometric clusters of 8 take 363.
set cts_options {-no_timing}
router_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cts_options
set_propagated_clock [all_clocks]

# Clock each SRAM 0.20 ns ahead of its earliest read register, for the read
# path. Its input paths start at registers beside its pins and have the time.
set sram_offset 0.20
schedule_sram_clocks {
    u_align_buffer.u_bank0.u_macro u_align_buffer.read_word0*/CLK
    u_align_buffer.u_bank1.u_macro u_align_buffer.read_word1*/CLK
} $sram_offset 0.17

# Time the ports against the tree
read_constraints_on_tree
estimate_parasitics -placement
report_clock_skew

# Repair slew and setup, then hold at both corners with extra margin for
# the SRAMs, whose hold windows at the slow corner are wide
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_gate_groups $build/reports/gate_groups.txt
report_sram_registers $build/reports/sram_registers.txt
report_backend_stage 4_cts
save_stage 4_cts
