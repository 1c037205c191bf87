# mrc_top_deep clock tree

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/clock_trunk.tcl
source flow/mrc_top_deep/setup.tcl

load_corners 3_place
read_constraints
set_routing_layers -signal $signal_layers

# Buffer the ports that reach a partition directly
buffer_partition_ports $partition_master
detailed_placement

# Free the SRAM registers and gate groups, which the tree builder packs
# poorly around. Take the buffer chains off the registers' resets, and put
# each clock gate at the centre of its registers.
release_gate_groups
release_sram_registers
unchain_sram_resets
centre_clock_gates
detailed_placement

# Take the partitions' clock pins off the clock while the tree builder
# works. Built from the port in one pass, its tree balances the top's gated
# and free sinks, which it does not across the taps of a drawn tree.
set partition_pins [lmap inst [instances_of $partition_master] { $inst findITerm clk_core }]
foreach iterm $partition_pins { $iterm disconnect }

# Build the tree from the clock port in the middle of the north edge. Leaves
# keep to the fanout limit of 8, which binds clock nets on this kit too.
set clock_max_skew 0.25
set cts_options {}
router_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cts_options

# Draw the trunk down the centre channel and the H to the partitions' pins
draw_partition_trunk clk_core $partition_pins
detailed_placement
set_propagated_clock [all_clocks]

# Time the ports against the tree
read_constraints_on_tree
estimate_parasitics -placement

# Delay the top's tree at its root until its sinks meet the partitions',
# then the partitions' pins where their sinks still come first
set latency_file build/mrc_channel_deep/reports/clock_latency_slow.txt
set latency [open $latency_file]
set partition_latency [string trim [read $latency]]
close $latency
align_top_tree clk_core $partition_pins $partition_latency slow
align_partition_clocks $partition_master $partition_latency slow
write_trunk_table $build/reports/clock_trunk.tsv
report_clock_skew

# Repair slew and setup, then hold at both corners with extra margin for
# the SRAMs, whose hold windows at the slow corner are wide
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_gate_groups $build/reports/gate_groups.txt
report_sram_registers $build/reports/sram_registers.txt
report_backend_stage 4_cts
save_stage 4_cts
