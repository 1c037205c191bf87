# Functional ECO on a routed database

set eco_prefix eco_
set eco_sequential {sg13g2_dfrbp* sg13g2_sdf* sg13g2_dl* sg13g2_*lgcp* sg13g2_sighold}
set eco_added {}
set eco_touched [dict create]
set eco_tie_count 0

proc eco_inst {name} {
    set inst [[top_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: no instance '$name' in the database" }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::eco_touched [$net getName] 1 }
}

# The net that a patch line names: one of its own, the net on a start
# instance's pin, a port's net, or a start net by name
proc eco_net {kind args} {
    set block [top_block]
    switch -- $kind {
        net {
            set name [lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq ""} {
                if {![string match $::eco_prefix* $name]} { error "eco: no net '$name' in the database" }
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            lassign $args inst_name pin
            set net [[eco_iterm [eco_inst $inst_name] $pin] getNet]
            if {$net eq "NULL" || $net eq ""} { error "eco: pin $inst_name/$pin has no net" }
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL" || $bterm eq ""} { error "eco: no port '[lindex $args 0]'" }
            set net [$bterm getNet]
        }
        default { error "eco: unknown net reference $kind" }
    }
    return $net
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create [top_block] $master $name]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: instance $name exists already" }
    lappend ::eco_added $name
}

proc eco_connect {inst_name pin kind args} {
    set net [eco_net $kind {*}$args]
    [eco_iterm [eco_inst $inst_name] $pin] connect $net
    eco_touch $net
}

# A constant input gets a tie cell of its own
proc eco_tie_net {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name $::eco_prefix[format tie%d $::eco_tie_count]
    incr ::eco_tie_count
    eco_cell $name $master
    set net [odb::dbNet_create [top_block] ${name}_net]
    [eco_iterm [eco_inst $name] $pin] connect $net
    return $net
}

proc eco_tie {inst_name pin value} {
    set net [eco_tie_net $value]
    [eco_iterm [eco_inst $inst_name] $pin] connect $net
    eco_touch $net
}

# Move an endpoint of the start layout onto the patched logic
proc eco_rewire {inst_name pin kind args} {
    set iterm [eco_iterm [eco_inst $inst_name] $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $kind {*}$args]
    $iterm connect $net
    eco_touch $net
}

proc eco_rewire_tie {inst_name pin value} {
    set iterm [eco_iterm [eco_inst $inst_name] $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_tie_net $value]
    $iterm connect $net
    eco_touch $net
}

proc eco_is_sequential {master_name} {
    foreach pattern $::eco_sequential {
        if {[string match $pattern $master_name]} { return 1 }
    }
    return 0
}

# Cells of logic whose every output drives nothing
proc eco_dead_cells {} {
    set dead {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [eco_is_sequential [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            if {[llength [$net getBTerms]] > 0} { set loaded 1; break }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { set loaded 1; break }
            }
            if {$loaded} break
        }
        if {$outputs > 0 && !$loaded} { lappend dead $inst }
    }
    return $dead
}

# Remove the cells that the patch left without loads, round by round,
# but none that was already unloaded in the start layout
proc eco_sweep {} {
    set removed {}
    while {1} {
        set dead {}
        foreach inst [eco_dead_cells] {
            if {[dict exists $::eco_unloaded_at_start [$inst getName]]} continue
            lappend dead $inst
        }
        if {[llength $dead] == 0} break
        foreach inst $dead {
            lappend removed [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq ""} continue
                if {[$net getSigType] in {POWER GROUND}} continue
                eco_touch $net
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
        }
    }
    # Nets left with no pins go too
    foreach name [dict keys $::eco_touched] {
        set net [[top_block] findNet $name]
        if {$net eq "NULL" || $net eq ""} { dict unset ::eco_touched $name; continue }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset ::eco_touched $name
        }
    }
    set ::eco_removed $removed
    stage_log "eco: swept [llength $removed] cells that drive nothing"
}

# Places of the start layout's cells, and those that moved since
proc eco_record_places {} {
    set ::eco_places [dict create]
    foreach inst [[top_block] getInsts] {
        dict set ::eco_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}

proc eco_moved_start_cells {} {
    set moved {}
    foreach inst [[top_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_places $name]} continue
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $::eco_places $name]} { lappend moved $name }
    }
    return $moved
}

proc eco_check_places {step} {
    set moved [eco_moved_start_cells]
    if {[llength $moved] > 0} { stage_log "eco: $step moved [llength $moved] start cells: [lrange $moved 0 9]" }
    return $moved
}

proc eco_apply {patch} {
    eco_record_places
    set ::eco_unloaded_at_start [dict create]
    foreach inst [eco_dead_cells] { dict set ::eco_unloaded_at_start [$inst getName] 1 }
    set start_insts [llength [[top_block] getInsts]]
    source $patch
    stage_log "eco: added [llength $::eco_added] cells to $start_insts, touched [dict size $::eco_touched] nets"
}

# Cells next to an instance along its own connections: the drivers of its
# inputs and the loads of its outputs, so that a high-fanout input net does
# not pull it away from its path
proc eco_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend found [$other getInst] }
        }
    }
    return $found
}

# Put each new cell at the mean of its neighbours, a few rounds so that
# chains of new cells spread between the start cells at their ends
proc eco_seed_locations {} {
    set added [dict create]
    foreach name $::eco_added { dict set added $name 1 }
    set placed [dict create]
    for {set round 0} {$round < 8} {incr round} {
        foreach name $::eco_added {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach neighbour [eco_neighbours [eco_inst $name]] {
                set neighbour_name [$neighbour getName]
                if {[dict exists $added $neighbour_name]} {
                    if {![dict exists $placed $neighbour_name]} continue
                    lassign [dict get $placed $neighbour_name] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count > 0} { dict set placed $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    foreach name $::eco_added {
        if {![dict exists $placed $name]} { error "eco: no placed neighbour for $name" }
        lassign [dict get $placed $name] x y
        set inst [eco_inst $name]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    return $placed
}

# Remove the fill around the new cells only, so that fill elsewhere stays
proc eco_clear_fill {placed reach_um} {
    set reach [expr {int($reach_um * [dbu])}]
    set removed 0
    foreach inst [[top_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        lassign [$inst getLocation] x y
        foreach name [dict keys $placed] {
            lassign [dict get $placed $name] px py
            if {abs($x - $px) < $reach && abs($y - $py) < $reach} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    stage_log "eco: removed $removed fill cells within $reach_um um of the new cells"
}

# Hold every cell of the start layout in place while the new ones are
# legalized, and give each its own status back afterwards
proc eco_lock_start {} {
    set ::eco_status [dict create]
    set added [dict create]
    foreach name $::eco_added { dict set added $name 1 }
    foreach inst [[top_block] getInsts] {
        if {[dict exists $added [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {FIRM PLACED}} {
            dict set ::eco_status [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
}

proc eco_unlock_start {} {
    dict for {name status} $::eco_status { [eco_inst $name] setPlacementStatus $status }
}

# Cells that repair added get the patch's prefix, so that they are told
# apart from the start layout's
proc eco_adopt_new {start_names} {
    set adopted 0
    foreach inst [[top_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_names $name] || [lsearch -exact $::eco_added $name] >= 0} continue
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        set new_name $::eco_prefix$name
        if {![$inst rename $new_name]} { error "eco: can't rename $name" }
        lappend ::eco_added $new_name
        foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
        incr adopted
    }
    return $adopted
}

proc eco_start_names {} {
    set names [dict create]
    foreach inst [[top_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Drop the wires of every net whose pins changed, so that the router
# routes them again
proc eco_unroute_touched {} {
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [[top_block] findNet $name]
        if {$net eq "NULL" || $net eq ""} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire; incr count }
    }
    stage_log "eco: unrouted $count touched nets"
    return $count
}

proc eco_write_lists {folder} {
    file mkdir $folder
    set out [open $folder/added.txt w]
    puts $out [join [lsort $::eco_added] \n]
    close $out
    set out [open $folder/removed.txt w]
    puts $out [join [lsort $::eco_removed] \n]
    close $out

    # Sign-off's frozen check: the start layout, what must stay, and the
    # cells that the patch removed, the only start cells allowed to change
    set names {}
    foreach name [lsort $::eco_removed] { lappend names "\"[string map {\\ \\\\} $name]\"" }
    set out [open $folder/frozen.toml w]
    puts $out "# Generated by the functional ECO stage (flow/lib/functional_eco.tcl); `make eco-files` renews the committed copy"
    puts $out {[frozen]}
    puts $out "start = \"$::env(ECO_START_DEF)\""
    puts $out {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
    puts $out "except = \[[join $names {, }]\]"
    puts $out "reason = \"the functional patch replaces the old cones of the changed registers, and these cells of them drive nothing after it\""
    close $out
}

# Route the touched nets again: global routing from the open incremental
# session, then the detailed router
proc eco_route_touched {name top_layer} {
    eco_unroute_touched
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/${name}_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $top_layer -verbose 1
}

# Legalize the cells that are not from the start layout, the others locked
# Repair's own legalization can shift a start cell next to a new buffer:
# put each back, so that the detailed placer moves the new cells instead
proc eco_restore_places {} {
    foreach name [eco_check_places "repair"] {
        lassign [dict get $::eco_places $name] x y orient
        set inst [eco_inst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}

proc eco_legalize {} {
    eco_restore_places
    eco_lock_start
    detailed_placement
    eco_unlock_start
    check_placement
    eco_check_places "legalization"
}

# Keep repair off the start layout: its cells, and every net that the
# patch did not touch
proc eco_hold_start {value} {
    set added [dict create]
    foreach name $::eco_added { dict set added $name 1 }
    foreach inst [[top_block] getInsts] {
        if {![dict exists $added [$inst getName]]} { $inst setDoNotTouch $value }
    }
    foreach net [[top_block] getNets] {
        if {$value && [dict exists $::eco_touched [$net getName]]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        $net setDoNotTouch $value
    }
}

proc eco_worst {} {
    list [worst_slack -corner slow -max] \
        [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
}
