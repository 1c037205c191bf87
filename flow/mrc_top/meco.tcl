# mrc_top metal-only ECO on a routed database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/functional_eco.tcl
source flow/lib/metal_eco.tcl
source flow/mrc_top/setup.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(MECO_START)
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1
set top_layer [lindex [split $signal_layers -] 1]

# Read and check the patch before anything changes
metal_read_patch $::env(MECO_PATCH)
metal_check_rewires
stage_log "metal eco: $::env(MECO_PATCH) holds [llength $metal_rewires] metal_rewire lines"
metal_snapshot

# Rewire and route the touched nets again. The top layer must stay the
# layout's own, since the router stops at the old guides otherwise.
set_route_adjustments
router_hook route
global_route -start_incremental
metal_apply
eco_route_touched 6_1_meco $top_layer
metal_check

# Check the antennas and extract
check_antennas -report_file $build/reports/6_final_antennas.rpt
extract_wires final
report_backend_stage 6_final

# Write the final views
save_stage 6_final
file copy -force $build/6_final.def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
stage_log "wrote final.def, final.v, one final SPEF per corner and final.sdc"
