# Shared steps after placement

set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
set rc_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Slow corner for setup, fast corner for hold
proc load_corners {name} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::build/$name.odb
}

# Source a hook of the router's own settings for a step, where there is one
proc router_hook {step} {
    if {![info exists ::env(PNR_HOOKS)]} return
    set hook $::env(PNR_HOOKS)/$step.tcl
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

# Extract the routed wires at nominal, write one SPEF per corner with the
# capacitance unit scaled as for the estimates, and hand each to its corner
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::rc_rules
    set nominal $::build/${name}_typ.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} { error "extract: no capacitance unit in $nominal" }
    foreach corner {slow fast} {
        set spef $::build/${name}_$corner.spef
        set out [open $spef w]
        puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_scale $corner] PF"] $text]
        close $out
        read_spef -corner $corner $spef
    }
}

# Read the constraints again once the tree stands, so that the port budgets
# count from the mean arrival at the registers
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Slack, hold and area of a stage, at both corners
proc report_backend_stage {name} {
    set file $::build/reports/$name.timing.txt
    file mkdir [file dirname $file]
    report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded > $file
    report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
    report_checks -corner slow -path_delay min -group_path_count 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_clock_skew >> $file
    lassign [logic_areas] area hold_area
    set lines {}
    lappend lines [format "setup_wns_ns %.3f" [worst_slack -corner slow -max]]
    lappend lines [format "setup_tns_ns %.3f" [total_negative_slack -corner slow -max]]
    lappend lines [format "hold_wns_slow_ns %.3f" [worst_slack -corner slow -min]]
    lappend lines [format "hold_wns_fast_ns %.3f" [worst_slack -corner fast -min]]
    lappend lines [format "hold_tns_ns %.3f" [total_negative_slack -min]]
    lappend lines [format "cell_area_um2 %.1f" $area]
    lappend lines [format "hold_buffer_area_um2 %.1f" $hold_area]
    lappend lines "instances [llength [[top_block] getInsts]]"
    set out [open $::build/reports/$name.summary.txt w]
    puts $out [join $lines \n]
    close $out
    stage_log "$name: [join $lines {, }]"
}

# Area of the standard cells without fill, and of the cells that hold
# repair added, which it names hold*
proc logic_areas {} {
    set area 0.0
    set hold 0.0
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::fill_cells} continue
        set size [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        set area [expr {$area + $size}]
        if {[string match hold* [$inst getName]]} { set hold [expr {$hold + $size}] }
    }
    list $area $hold
}

proc set_route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

# Put a diode beside every input pin of a hardened partition. Its abstract
# has no antenna areas, so the router can't see the gates behind its pins.
proc protect_partition_inputs {master_name} {
    set block [top_block]
    set diode [[ord::get_db] findMaster $::antenna_cell]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set step [expr {round(2 * $::row_height * [dbu])}]
    set count 0
    foreach inst [instances_of $master_name] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set y [expr {$y > $middle ? $y - $step : $y + $step}]
            set cell [odb::dbInst_create $block $diode "antenna_[$inst getName]_[incr count]"]
            [$cell findITerm A] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
    stage_log "placed $count diodes at the inputs of $master_name"
}

# Buffer the input ports that reach a partition pin directly, which the
# port buffering of placement leaves out
proc buffer_partition_ports {master_name} {
    set count 0
    foreach bterm [[top_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
        if {[get_clocks -quiet [$bterm getName]] ne ""} continue
        set direct 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $master_name} { set direct 1 }
        }
        if {!$direct} continue
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
            -location [list [to_um $x] [to_um $y]] -buffer_name port_buffer -net_name port_buffer_net
        incr count
    }
    stage_log "buffered $count ports that reach $master_name directly"
}

# Delay the clock pins of every partition by whole buffers until their
# sinks arrive with the top's own, given the partition's mean latency
# behind its pin
proc align_partition_clocks {master_name inside corner} {
    set pins [lmap inst [instances_of $master_name] { get_pins [$inst getName]/clk_core }]
    set added 0
    set step 0.0
    while {1} {
        set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        set offset [expr {[mean_clock_arrival clk_core $corner] - $pin_mean - $inside}]
        stage_log [format "partition sinks %+.3f ns from the top's own after %d buffers" [expr {-$offset}] $added]
        if {$offset < max($step, 0.05) / 2 || $added >= 4} break
        foreach pin $pins {
            insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -buffer_name clock_delay -net_name clock_delay_net
        }
        incr added
        detailed_placement
        estimate_parasitics -placement
        set before $pin_mean
        set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        set step [expr {$pin_mean - $before}]
    }
}
