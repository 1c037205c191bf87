# Metal-only ECO on a routed database

set metal_rewires {}

proc metal_record {args} {
    if {[llength $args] != 3} { error "metal_rewire takes an instance, a pin and a net, not '$args'" }
    lappend ::metal_rewires $args
}

# Read the patch in an interpreter whose only command is metal_rewire, so
# that any other line stops the stage before the database changes
proc metal_read_patch {patch} {
    set file [open $patch]
    set text [read $file]
    close $file
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] { $reader hide $command }
    foreach namespace [$reader invokehidden namespace children ::] { $reader invokehidden namespace delete $namespace }
    $reader alias metal_rewire metal_record
    set ::metal_rewires {}
    set failed [catch {$reader eval $text} message]
    interp delete $reader
    if {$failed} { error "metal eco: refused $patch, which may hold only metal_rewire lines and comments: $message" }
    if {[llength $::metal_rewires] == 0} { error "metal eco: $patch holds no metal_rewire line" }
}

# Check every rewire against the database before any is made
proc metal_check_rewires {} {
    set pins [dict create]
    foreach rewire $::metal_rewires {
        lassign $rewire inst_name pin net_name
        set iterm [eco_iterm [eco_inst $inst_name] $pin]
        if {![$iterm isInputSignal]} { error "metal eco: $inst_name/$pin is not an input" }
        set net [[top_block] findNet $net_name]
        if {$net eq "NULL" || $net eq ""} { error "metal eco: no net '$net_name' in the database" }
        if {[$net getSigType] in {POWER GROUND}} { error "metal eco: $net_name is a supply net, which takes a tie cell" }
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ne "" && [$old getName] eq $net_name} { error "metal eco: $inst_name/$pin is on $net_name already" }
        if {[dict exists $pins $inst_name/$pin]} { error "metal eco: $inst_name/$pin is rewired twice" }
        dict set pins $inst_name/$pin 1
    }
}

proc metal_places {} {
    set places [dict create]
    foreach inst [[top_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc metal_net_pins {} {
    set pins [dict create]
    foreach net [[top_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Length, segment count and extent of a net's routed wire, enough to tell
# whether the router drew it again
proc metal_wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc metal_wires {} {
    set wires [dict create]
    foreach net [[top_block] getNets] { dict set wires [$net getName] [metal_wire_shape $net] }
    return $wires
}

# Record every instance, fill and taps included, and every net's pins and
# wire before the patch
proc metal_snapshot {} {
    set ::metal_start_places [metal_places]
    set ::metal_start_pins [metal_net_pins]
    set ::metal_start_wires [metal_wires]
    stage_log "metal eco: recorded [dict size $::metal_start_places] instances and [dict size $::metal_start_pins] nets"
}

proc metal_apply {} {
    foreach rewire $::metal_rewires {
        lassign $rewire inst_name pin net_name
        set inst [eco_inst $inst_name]
        set iterm [eco_iterm $inst $pin]
        set old [$iterm getNet]
        set old_name [expr {$old eq "NULL" || $old eq "" ? "no net" : [$old getName]}]
        set net [[top_block] findNet $net_name]
        eco_touch $old
        eco_touch $net

        # Release the spare's hold for the move only, so that repair can't
        # touch it later
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        stage_log "metal eco: $inst_name/$pin from $old_name to $net_name"
    }
    stage_log "metal eco: [llength $::metal_rewires] rewires touch [dict size $::eco_touched] nets: [lsort [dict keys $::eco_touched]]"
}

proc metal_missing {items others} {
    set present [dict create]
    foreach item $others { dict set present $item 1 }
    lmap item $items { if {[dict exists $present $item]} continue; set item }
}

proc metal_list {items} {
    set text [join [lrange $items 0 9] ", "]
    if {[llength $items] > 10} { append text " and [expr {[llength $items] - 10}] more" }
    return $text
}

# Compare the routed result with the snapshot. Only metal and vias may
# change: an instance added, removed, resized, moved, turned or given
# another status fails, as does a pin gained or lost by an untouched net.
proc metal_check {} {
    set faults {}
    set places [metal_places]
    dict for {name start} $::metal_start_places {
        if {![dict exists $places $name]} {
            lappend faults "$name ([lindex $start 0]) was removed"
            continue
        }
        set now [dict get $places $name]
        if {[lindex $now 0] ne [lindex $start 0]} {
            lappend faults "$name changed from [lindex $start 0] to [lindex $now 0]"
        } elseif {$now ne $start} {
            lappend faults "$name went from [lrange $start 1 end] to [lrange $now 1 end]"
        }
    }
    dict for {name now} $places {
        if {![dict exists $::metal_start_places $name]} { lappend faults "$name ([lindex $now 0]) was added" }
    }

    set pins [metal_net_pins]
    foreach name [lsort -unique [concat [dict keys $::metal_start_pins] [dict keys $pins]]] {
        if {[dict exists $::eco_touched $name]} continue
        set before [expr {[dict exists $::metal_start_pins $name] ? [dict get $::metal_start_pins $name] : {}}]
        set after [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
        if {$before eq $after} continue
        set lost [metal_missing $before $after]
        set gained [metal_missing $after $before]
        lappend faults "net $name, untouched, lost {[metal_list $lost]} and gained {[metal_list $gained]}"
    }

    # Report the wires that the router drew again besides the touched ones
    set rerouted {}
    dict for {name shape} [metal_wires] {
        if {[dict exists $::eco_touched $name]} continue
        if {![dict exists $::metal_start_wires $name] || [dict get $::metal_start_wires $name] ne $shape} { lappend rerouted $name }
    }
    foreach name [lsort [dict keys $::eco_touched]] {
        set before [lindex [dict get $::metal_start_wires $name] 0]
        set after [lindex [metal_wire_shape [[top_block] findNet $name]] 0]
        stage_log [format "metal eco: touched net %s, wire %.2f um before and %.2f um after" $name \
            [to_um [expr {$before eq "" ? 0 : $before}]] [to_um [expr {$after eq "" ? 0 : $after}]]]
    }
    if {[llength $rerouted] > 0} {
        stage_log "metal eco: the router also drew [llength $rerouted] untouched nets again: [metal_list [lsort $rerouted]]"
    } else {
        stage_log "metal eco: the router drew no untouched net again"
    }

    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] { stage_log "metal eco: $fault" }
        error "metal eco: check failed, [llength $faults] changes outside metal and vias"
    }
    stage_log "metal eco: check passed, [dict size $places] instances kept their masters, places, orientations and\
        status, and no untouched net gained or lost a pin"
}
