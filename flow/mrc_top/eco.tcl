# mrc_top timing ECO on the routed database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_top/setup.tcl

load_corners 5_2_route
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1

# Time the extracted wires
extract_wires 5_2_route

# Hold the wires into the partitions' inputs to the partition's budgets.
# The ADC inputs were bounded first, when the partition's view left one east
# partition's ADC input 0.004 ns over its budget; later layouts left loop_ki
# (base) and scan_in (derivative) over theirs, so every input with a budget
# is held to it.
source flow/lib/partition_budgets.tcl
set bounded_pins [bound_partition_inputs flow/mrc_channel/port_budgets.tsv \
    build/mrc_channel/reports/clock_latency_slow.txt u_channel*]
report_backend_stage 5_3_eco_before
report_bounded_inputs $bounded_pins

# Repair what is left and route the touched nets again
set eco_hold_margin 0.03
set setup_wns [worst_slack -corner slow -max]
set hold_wns [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
if {$setup_wns < $setup_margin || $hold_wns < $eco_hold_margin} {
    stage_log "eco: setup $setup_wns ns, hold $hold_wns ns, repairing"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    extract_wires 5_3_eco
} else {
    stage_log "eco: setup $setup_wns ns, hold $hold_wns ns, nothing to repair"
}

report_backend_stage 5_3_eco
report_bounded_inputs $bounded_pins
save_stage 5_3_eco
