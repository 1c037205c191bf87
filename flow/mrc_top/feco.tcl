# mrc_top functional ECO on the release 1.1.1 database

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/functional_eco.tcl
source flow/mrc_top/setup.tcl
set eco_prefix $::env(ECO_PREFIX)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
read_constraints_on_tree
set_routing_layers -signal $signal_layers -clock Metal3-TopMetal1
set top_layer [lindex [split $signal_layers -] 1]
set start_names [eco_start_names]

# Patch the logic, sweep what drives nothing, and place the new cells
# among the locked ones
set_route_adjustments
global_route -start_incremental
eco_apply $::env(ECO_PATCH)
set placed [eco_seed_locations]

# Hold the revision cells, since repair would merge tie cells whose loads a
# neighbouring tie can serve, and each bit must keep a tie cell of its own
set revision_cells 0
foreach inst [[top_block] getInsts] {
    if {![string match {u_register_file.u_revision.*} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { $net setDoNotTouch 1 }
    }
    incr revision_cells
}
if {$revision_cells != 16} { error "eco: $revision_cells revision cells in the patch, not 16" }
eco_clear_fill $placed 20.0
eco_legalize

# Size and buffer the new logic alone
eco_hold_start 1
estimate_parasitics -placement
repair_design
stage_log "eco: repair added [eco_adopt_new $start_names] cells"
eco_legalize
eco_route_touched 7_1_feco $top_layer
extract_wires 7_1_feco
report_backend_stage 7_1_feco

# Repair rounds on the extracted wires, with the same margins as the
# layout's own ECO
set eco_hold_margin 0.03
set setup_margin 0.0
set rounds 0
lassign [eco_worst] setup_wns hold_wns
while {($setup_wns < $setup_margin || $hold_wns < $eco_hold_margin) && $rounds < 3} {
    incr rounds
    stage_log "eco: round $rounds, setup $setup_wns ns, hold $hold_wns ns"
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    stage_log "eco: repair added [eco_adopt_new $start_names] cells"
    eco_legalize
    eco_route_touched 7_2_feco_$rounds $top_layer
    extract_wires 7_2_feco
    lassign [eco_worst] setup_wns hold_wns
}
stage_log "eco: $rounds repair rounds, setup $setup_wns ns, hold $hold_wns ns"
eco_hold_start 0
if {[llength [eco_check_places "the ECO"]] > 0} { error "eco: start cells moved" }

# Fill the gaps again and save the stage for the spare cells
filler_placement $fill_cells
global_connect
check_placement
extract_wires 6_1_feco
report_backend_stage 6_1_feco
save_stage 6_1_feco
eco_write_lists $build/eco
stage_log "wrote 6_1_feco and the patch's cell lists"
