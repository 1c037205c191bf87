# mrc_channel timing ECO on the routed database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_channel/setup.tcl

load_corners 5_2_route
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-Metal5

# Time the extracted wires
extract_wires 5_2_route
report_backend_stage 5_3_eco_before

# Repair what is left and route the touched nets again. Sign-off read
# hold 0.03 ns worse than these wires at the SRAMs' input pins, so the
# hold margin covers that. The setup margin keeps the partition's
# sign-off setup at release 1.2.1's +0.185 ns: with the registers at the
# SRAM pins, a hold cell on a write address register's net also delays
# its logic fanout, and a margin of 0.05 ns left sign-off at +0.178 ns.
set eco_hold_margin 0.06
set setup_margin 0.12

# Repair in rounds on the extracted wires, since a round's estimates of
# the wires that it changes can miss the SRAM inputs' hold by 0.2 ns
for {set round 1} {$round <= 3} {incr round} {
    set setup_wns [worst_slack -corner slow -max]
    set hold_wns [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
    set slew_misses [sta::max_slew_violation_count]
    if {$setup_wns >= $setup_margin && $hold_wns >= $eco_hold_margin && $slew_misses == 0} {
        stage_log "eco: setup $setup_wns ns, hold $hold_wns ns, no slew miss, within the margins"
        break
    }
    stage_log "eco: round $round, setup $setup_wns ns, hold $hold_wns ns, $slew_misses slew misses, repairing"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_design
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    extract_wires 5_3_eco
}

# Buffer each pin that the extracted wires still leave over its slew limit
# right beside it, so that the pin sees only the new buffer's short wire.
# Wires that detour round the registers at the SRAM pins left an SRAM
# enable at 1.14 ns, which repair on estimated wires does not see.
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slew_pins {}
foreach line [split $slew_report \n] {
    if {[string match *VIOLATED* $line]} { lappend slew_pins [lindex $line 0] }
}
if {[llength $slew_pins]} {
    global_route -start_incremental
    set index 0
    foreach name $slew_pins {
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $name -location [list [to_um $x] [expr {[to_um $y] - 5.0}]] \
            -buffer_name slew_buffer_$index -net_name slew_net_$index
        incr index
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    extract_wires 5_3_eco
    stage_log "eco: buffered [llength $slew_pins] pins over their slew limit: $slew_pins"
}

report_backend_stage 5_3_eco
save_stage 5_3_eco
