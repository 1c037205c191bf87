# mrc_top clock tree

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_top/setup.tcl

load_corners 3_place
read_constraints
set_routing_layers -signal $signal_layers

# Buffer the ports that reach a partition directly
buffer_partition_ports $partition_master
detailed_placement

# Build the tree from the clock port in the middle of the north edge. Leaves
# keep to the fanout limit of 8, which binds clock nets on this kit too.
set clock_max_skew 0.25
set cts_options {}
router_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cts_options
set_propagated_clock [all_clocks]

# Time the ports against the tree
read_constraints_on_tree
estimate_parasitics -placement

# Delay the partitions' clock pins until their sinks meet the top's own
set latency_file build/mrc_channel/reports/clock_latency_slow.txt
set latency [open $latency_file]
set partition_latency [string trim [read $latency]]
close $latency
align_partition_clocks $partition_master $partition_latency slow
report_clock_skew

# Repair slew and setup, then hold at both corners with extra margin for
# the SRAMs, whose hold windows at the slow corner are wide
set hold_margin 0.1
set setup_margin 0.0
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_backend_stage 4_cts
save_stage 4_cts
