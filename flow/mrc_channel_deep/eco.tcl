# mrc_channel_deep timing ECO on the routed database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_channel_deep/setup.tcl

load_corners 5_2_route
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-Metal5

# Time the extracted wires
extract_wires 5_2_route
report_backend_stage 5_3_eco_before

# Repair what is left and route the touched nets again. Sign-off read
# hold 0.03 ns worse than these wires, at the SRAMs' input pins, so the
# margin covers that.
set eco_hold_margin 0.06

# Repair in rounds on the extracted wires, since a round's estimates of
# the wires that it changes can miss the SRAM inputs' hold by 0.2 ns
for {set round 1} {$round <= 3} {incr round} {
    set setup_wns [worst_slack -corner slow -max]
    set hold_wns [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
    if {$setup_wns >= $setup_margin && $hold_wns >= $eco_hold_margin} {
        stage_log "eco: setup $setup_wns ns, hold $hold_wns ns, within the margins"
        break
    }
    stage_log "eco: round $round, setup $setup_wns ns, hold $hold_wns ns, repairing"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    extract_wires 5_3_eco
}

report_backend_stage 5_3_eco
save_stage 5_3_eco
