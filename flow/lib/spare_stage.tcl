# Spare-cell stage on a routed level

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/functional_eco.tcl
source flow/lib/spare_cells.tcl
source flow/$level/setup.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(SPARE_START)
read_constraints_on_tree
set top_layer [lindex [split $signal_layers -] 1]
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set eco_prefix spare_
set spare_groups {}
set spare_places [dict create]
foreach corner {slow fast} { read_spef -corner $corner $::env(SPARE_START_SPEF)_$corner.spef }
lassign [eco_worst] start_setup start_hold
stage_log "spares: start setup $start_setup ns, hold $start_hold ns"

# Add the groups of the plan and, at the top, the revision's opposite ties
set_route_adjustments
global_route -start_incremental
eco_record_places
set eco_removed {}
spare_add_groups $::env(SPARE_PLAN)
if {$level eq "mrc_top"} {
    spare_add_revision_alternates {^u_register_file\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_bit\.}
}

# Place them in the fill space nearest their seeds
spare_place_in_fill
check_placement
spare_hold
if {[llength [eco_check_places "the spare stage"]] > 0} { error "spares: start cells moved" }

# Route the tie nets alone, then fill the gaps again
eco_route_touched 7_3_spares $top_layer
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/reports/6_final_antennas.rpt
extract_wires final
report_backend_stage 6_final
lassign [eco_worst] final_setup final_hold
stage_log "spares: final setup $final_setup ns, hold $final_hold ns"

# Write the final views, the spare list and the frozen table
save_stage 6_final
file copy -force $build/6_final.def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
if {$level eq "mrc_channel"} { write_abstract_lef -bloat_occupied_layers $build/6_final.lef }
file mkdir $build/eco
spare_write_list $build/eco/spares.tsv
set flops {}
foreach name $eco_added {
    if {[eco_is_sequential [[[eco_inst $name] getMaster] getName]]} { lappend flops $name }
}
set removed {}
if {[info exists ::env(SPARE_REMOVED)]} {
    set file [open $::env(SPARE_REMOVED)]
    set removed [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
}
spare_write_frozen $build/eco/frozen.toml $::env(SPARE_START_DEF) $::env(SPARE_KEEP) [list \
    "the functional patch replaces the old read path of the register port, and these cells of it drive nothing after it" $removed \
    "spare flops are registers of their own, with the clock pin tied low, which the logic and clock-tree checks report as added" $flops]
stage_log "wrote final.def, final.v, one final SPEF per corner, final.sdc, the spare list and the frozen table"
