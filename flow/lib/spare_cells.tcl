# Spare cells on a routed database

set spare_ties {sg13g2_tielo L_LO lo sg13g2_tiehi L_HI hi}

proc spare_read_plan {path} {
    set file [open $path]
    set groups {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "group*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 5} { error "spares: unreadable plan line '$line'" }
        lassign $fields group x y kind cells
        lappend groups [list $group $x $y [split $cells ,]]
    }
    close $file
    if {[llength $groups] == 0} { error "spares: no groups in $path" }
    return $groups
}

proc spare_net {name} {
    set net [[top_block] findNet $name]
    if {$net ne "NULL" && $net ne ""} { error "spares: net $name exists already" }
    return [odb::dbNet_create [top_block] $name]
}

# Create a cell at a seed place in microns
proc spare_cell {name master x y} {
    eco_cell $name $master
    set inst [eco_inst $name]
    $inst setLocation [expr {int($x * [dbu])}] [expr {int($y * [dbu])}]
    $inst setPlacementStatus PLACED
    dict set ::spare_places $name [list [expr {$x * [dbu]}] [expr {$y * [dbu]}]]
    return $inst
}

# Each group: its spares and two tie cells. The low tie holds every input
# of the group, the flop's clock, reset and scan inputs included, so that
# no spare switches or draws clock power; the high tie is a spare of its
# own. Every output drives a net with no load.
proc spare_add_groups {plan} {
    set count 0
    foreach group [spare_read_plan $plan] {
        lassign $group name x y cells
        set prefix spare_$name
        foreach {master pin suffix} $::spare_ties {
            set tie [spare_cell ${prefix}_tie$suffix $master $x $y]
            set net [spare_net ${prefix}_$suffix]
            [eco_iterm $tie $pin] connect $net
            set tie_net($suffix) $net
        }
        set index 0
        foreach master $cells {
            set inst [spare_cell ${prefix}_$index $master $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net(lo) }
            }

            # Give the open output a net of its own, so that a metal-only
            # change can move loads onto it
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect [spare_net ${prefix}_${index}_[[$iterm getMTerm] getName]] }
            }
            incr index
            incr count
        }
        eco_touch $tie_net(lo)
        lappend ::spare_groups $name
    }
    stage_log "spares: [llength $::spare_groups] groups, $count spares and [expr {2 * [llength $::spare_groups]}] tie cells"
}

# The opposite tie cell of each revision bit, beside it, with a net of its
# own and no load, for a metal-only step of the revision
proc spare_add_revision_alternates {pattern} {
    set count 0
    foreach inst [[top_block] getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name - bit]} continue
        set master [[$inst getMaster] getName]
        switch -- $master {
            sg13g2_tielo { set opposite sg13g2_tiehi; set pin L_HI }
            sg13g2_tiehi { set opposite sg13g2_tielo; set pin L_LO }
            default { error "spares: revision cell $name is a $master" }
        }
        lassign [$inst getLocation] x y
        set alternate [spare_cell rev_alt_$bit $opposite [to_um $x] [to_um $y]]
        [eco_iterm $alternate $pin] connect [spare_net rev_alt_${bit}_out]
        incr count
    }
    if {$count != 16} { error "spares: found $count revision cells, not 16" }
    stage_log "spares: 16 opposite tie cells beside the revision cells"
}

# Put each new cell into the run of fill nearest its seed that is wide
# enough, widest cells first, and remove the fill under it. Runs are
# contiguous fill cells of one row, so no other cell moves.
proc spare_place_in_fill {} {
    set block [top_block]
    set runs {}
    set fills {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        set box [$inst getBBox]
        lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
    }
    foreach fill [lsort -index 0 -integer [lsort -index 1 -integer $fills]] {
        lassign $fill y x0 x1
        set last [lindex $runs end]
        if {[llength $last] && [lindex $last 0] == $y && [lindex $last 2] == $x0} {
            lset runs end 2 $x1
        } else {
            lappend runs [list $y $x0 $x1]
        }
    }
    set orient [dict create]
    foreach row [$block getRows] { dict set orient [lindex [$row getOrigin] 1] [$row getOrient] }

    set order {}
    foreach name [dict keys $::spare_places] {
        lappend order [list $name [[[eco_inst $name] getMaster] getWidth]]
    }
    set used {}
    foreach item [lsort -index 1 -integer -decreasing $order] {
        lassign $item name width
        lassign [dict get $::spare_places $name] seed_x seed_y
        set best -1
        set best_cost 0
        set index 0
        foreach run $runs {
            lassign $run y x0 x1
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max(int($seed_x) - $width / 2, $x0), $x1 - $width)}]
                set cost [expr {abs($x + $width / 2 - $seed_x) + abs($y - $seed_y)}]
                if {$best < 0 || $cost < $best_cost} { set best $index; set best_cost $cost; set best_x $x }
            }
            incr index
        }
        if {$best < 0} { error "spares: no fill wide enough for $name" }
        lassign [lindex $runs $best] y x0 x1
        set site [expr {int(round($::site_width * [dbu]))}]
        set x [expr {$x0 + (($best_x - $x0) / $site) * $site}]
        set inst [eco_inst $name]
        $inst setOrient [dict get $orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend used [list $y $x [expr {$x + $width}]]
        set runs [lreplace $runs $best $best]
        if {$x - $x0 > 0} { lappend runs [list $y $x0 $x] }
        if {$x1 - $x - $width > 0} { lappend runs [list $y [expr {$x + $width}] $x1] }
    }

    # Remove the fill under the placed cells
    set removed 0
    foreach fill $fills {
        lassign $fill y x0 x1 inst
        foreach cell $used {
            lassign $cell cy cx0 cx1
            if {$cy == $y && $x0 < $cx1 && $x1 > $cx0} { odb::dbInst_destroy $inst; incr removed; break }
        }
    }
    stage_log "spares: placed [llength $used] cells in fill space, removing $removed fill cells"
}

# Keep the spares' logic from repair and sweeps in later sessions. The
# flops stay free, since a held flop stops the clock tree builder.
proc spare_hold {} {
    foreach name $::eco_added {
        set inst [eco_inst $name]
        if {![eco_is_sequential [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

proc spare_write_list {path} {
    set out [open $path w]
    puts $out "# Spare cells, written by the spare stage (flow/lib/spare_cells.tcl)"
    puts $out "instance\tmaster\tx_um\ty_um\torient\tinputs"
    foreach name [lsort $::eco_added] {
        set inst [eco_inst $name]
        lassign [$inst getLocation] x y
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} { error "spares: $name/[[$iterm getMTerm] getName] is not tied" }
            lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
        }
        puts $out [join [list $name [[$inst getMaster] getName] [format %.3f [to_um $x]] [format %.3f [to_um $y]] \
            [$inst getOrient] [join $inputs ,]] \t]
    }
    close $out
}

# Sign-off's frozen table: what must stay since the start layout, and what
# the check may report as changed, each group with its reason
proc spare_write_frozen {path start keep excepts} {
    set out [open $path w]
    puts $out "# Generated by the spare stage (flow/lib/spare_cells.tcl); `make eco-files` renews the committed copy"
    puts $out {[frozen]}
    puts $out "start = \"$start\""
    puts $out "keep = \[[join [lmap item $keep { format {"%s"} $item }] {, }]\]"
    set names {}
    set reasons {}
    foreach {reason list} $excepts {
        if {[llength $list] == 0} continue
        foreach name [lsort $list] { lappend names "\"[string map {\\ \\\\} $name]\"" }
        lappend reasons $reason
    }
    puts $out "except = \[[join $names {, }]\]"
    puts $out "reason = \"[join $reasons {; }]\""
    close $out
}
