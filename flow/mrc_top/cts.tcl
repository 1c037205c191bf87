# mrc_top clock tree

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/clock_trunk.tcl
source flow/mrc_top/setup.tcl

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

# Draw the trunk from the clock port down the centre channel and the H to
# the partitions' clock pins, with the top's own sinks on taps of arms
# that run beside the H's
set taps [draw_clock_trunk clk_core $partition_master]
detailed_placement

# Build the trees below the register taps and the gates, and those of the
# other clocks. Leaves keep to the fanout limit of 8, which binds clock nets
# on this kit too. The top's sinks must wait for the partitions' anyway, so
# the trees take the smaller buffers, which draw less.
set clock_max_skew 0.25
set cts_options {}
router_hook cts
clock_tree_synthesis -clk_nets [tree_nets $taps clk_core] -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 \
    -sink_clustering_size 8 {*}$cts_options
set_propagated_clock [all_clocks]

# Time the ports against the tree
read_constraints_on_tree
estimate_parasitics -placement

# Move late gates up their tree, and the branches that come after the
# partitions' sinks up the trunk. A gate with several hundred registers
# behind it can end right below the root buffer, with its own wire down
# the channel beside the trunk. Then delay the taps and gates to meet the
# latest branch or the partitions' sinks, which arrive at their pin plus
# the partition's own mean latency.
foreach corner {slow fast} {
    set latency [open build/mrc_channel/reports/clock_latency_$corner.txt]
    dict set partition_latency $corner [string trim [read $latency]]
    close $latency
}
set partition_pins [lmap inst [instances_of $partition_master] { expr {"[$inst getName]/clk_core"} }]
set root [[top_block] findInst clock_trunk_root]
balance_gate_branches 3 0
hoist_late_branches $root $partition_pins [dict get $partition_latency slow] slow
balance_branches $root $partition_pins [dict get $partition_latency slow] slow

# Delay the partitions' clock pins only where their sinks come before the
# top's own
align_partition_clocks $partition_master [dict get $partition_latency slow] slow
write_trunk_table $build/reports/clock_trunk.tsv clk_core
report_clock_skew
set extra_sinks [concat {*}[lmap pin $partition_pins { list $pin $partition_latency }]]
log_clock_figures [report_clock_tree $build/reports/clock_tree.txt $extra_sinks]
report_gate_groups $build/reports/gate_groups.txt

# Repair slew and setup, then hold at both corners with extra margin for
# the SRAMs, whose hold windows at the slow corner are wide
set hold_margin 0.1
set setup_margin 0.0
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_clock_fanout

estimate_parasitics -placement
report_sram_registers $build/reports/sram_registers.txt
report_backend_stage 4_cts
save_stage 4_cts
