# mrc_channel_deep routing

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_channel_deep/setup.tcl

load_corners 4_cts
read_constraints_on_tree
set clock_layers Metal3-Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and judge overflow and timing before the detailed route
set_route_adjustments
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_backend_stage 5_1_grt_before

# Repair what the routed wires show, then the antennas
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin 20
detailed_placement
check_placement
estimate_parasitics -global_routing
report_backend_stage 5_1_grt
save_stage 5_1_grt

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $build/reports/5_2_route_antennas.rpt
save_stage 5_2_route
