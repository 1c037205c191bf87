# mrc_channel_deep clock tree

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/register_groups.tcl
source flow/mrc_channel_deep/setup.tcl

load_corners 3_place
read_constraints
set_routing_layers -signal $signal_layers

# Free the SRAM registers and gate groups, take the buffer chains off the
# registers' resets and put each clock gate at the centre of its registers
release_gate_groups
release_sram_registers
unchain_sram_resets
centre_clock_gates
detailed_placement

# Build the tree from the clock pin in the middle of the south edge, with
# leaves of at most 8 sinks and clusters by place alone, as the base's
set clock_max_skew 0.25
set cts_options {-no_timing}
router_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cts_options
set_propagated_clock [all_clocks]

# The banks keep their place in the tree. Their read data is taken at the
# second edge after the read, so the read needs no early clock.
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
