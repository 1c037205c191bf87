# mrc_top_deep placement

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl
source flow/lib/register_groups.tcl
source flow/mrc_top_deep/setup.tcl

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

# Keep each port on its own buffer. Setup repair would otherwise remove a
# port buffer and hang its load straight on the port, as it did on rst_reg_n.
# The buffers themselves may still be sized.
set held 0
foreach bterm [[top_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    if {[[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} continue
    $net setDoNotTouch 1
    incr held
}
stage_log "held $held port nets on their buffers"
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

# Check the constraints in every mode, the flow's own first. The reset
# ports are excused from input delays because set_max_delay bounds them.
check_constraints {flow shift func} {rst_core_n rst_dec_n rst_reg_n}

save_stage 3_place
write_verilog $build/3_place.v
