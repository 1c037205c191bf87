# mrc_channel_deep placement

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/register_groups.tcl
source flow/mrc_channel_deep/setup.tcl

load_stage 2_pdn
read_constraints
set_routing_layers -signal $signal_layers

# Place once to find the chain order, then stitch by location
global_placement -density $place_density
place_register_groups
scan_stitch $scan_chains $scan_band $build/reports/scan_chains.tsv
repair_tie_fanout

# Place again with the chains, buffer the ports and the wide nets (scan_en among them)
global_placement -incremental -timing_driven -density $place_density
add_spares
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner; hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement
check_macros
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing 3_place

# Check the constraints in every mode, the flow's own first
check_constraints {flow shift func}

save_stage 3_place
write_verilog $build/3_place.v
write_abstract_lef -bloat_occupied_layers $build/$level.lef
stage_log "wrote $build/$level.lef"
