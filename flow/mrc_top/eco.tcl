# mrc_top timing ECO on the routed database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_top/setup.tcl

load_corners 5_2_route
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1

# Hold the wires into the partitions' ADC inputs to the partition's budget
# of 4.4 ns outside its mean register clock. The partition's timing view
# sees only its short inside path, which left one east partition's input
# 0.004 ns over the budget. The bound is the budget plus the partition's
# own clock latency and the uncertainty, so that the pin's setup time in
# the view (0.10 ns) is left as margin.
set adc_budget 4.4
set latency [open build/mrc_channel/reports/clock_latency_slow.txt]
set partition_latency [string trim [read $latency]]
close $latency
set adc_pins [get_pins -of_objects [get_cells u_channel*] -filter "direction == input && name =~ adc*"]
set_max_delay [expr {$adc_budget + $partition_latency + 0.22}] -from [get_ports adc*] -to $adc_pins

# Time the extracted wires
extract_wires 5_2_route
report_backend_stage 5_3_eco_before
stage_log [format "eco: ADC inputs of the partitions, worst slack %.3f ns" \
    [get_property [lindex [find_timing_paths -to $adc_pins -path_delay max -corner slow] 0] slack]]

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
stage_log [format "eco: ADC inputs of the partitions, worst slack %.3f ns" \
    [get_property [lindex [find_timing_paths -to $adc_pins -path_delay max -corner slow] 0] slack]]
save_stage 5_3_eco
