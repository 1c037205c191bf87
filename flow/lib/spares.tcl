# Spare cells and revision ties

set spare_ties {sg13g2_tielo L_LO lo sg13g2_tiehi L_HI hi}
set spare_cells {}
set spare_nets {}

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
    set block [top_block]
    if {[$block findNet $name] ne "NULL"} { error "spares: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    lappend ::spare_nets $net
    return $net
}

# Create a cell at its seed in microns and join its supply pins to VDD and
# VSS one by one. A global connect would also mend supply pins that the
# stage's check must find open. Detailed placement legalizes the cell.
proc spare_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set inst [odb::dbInst_create [top_block] $master $name]
    if {$inst eq "NULL"} { error "spares: instance $name exists already" }
    $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        switch -- [[$iterm getMTerm] getSigType] {
            POWER { set supply VDD }
            GROUND { set supply VSS }
            default { continue }
        }
        $iterm connect [[top_block] findNet $supply]
        $iterm setSpecial
    }
    lappend ::spare_cells $name
    return $inst
}

proc spare_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
    return $iterm
}

# Each group: its spares and two tie cells. The low tie holds every input
# of the group, the flop's clock, reset and scan inputs included, so that
# no spare switches or draws clock power. The high tie is a spare of its
# own. Every output drives a net of its own with no load, onto which a
# metal-only change can move loads.
proc spare_add_groups {plan} {
    set groups 0
    set count 0
    foreach group [spare_read_plan $plan] {
        lassign $group name x y cells
        set prefix spare_$name
        foreach {master pin suffix} $::spare_ties {
            set tie [spare_cell ${prefix}_tie$suffix $master $x $y]
            set net [spare_net ${prefix}_$suffix]
            [spare_pin $tie $pin] connect $net
            set tie_net($suffix) $net
        }
        set index 0
        foreach master $cells {
            set inst [spare_cell ${prefix}_$index $master $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net(lo)
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect [spare_net ${prefix}_${index}_[[$iterm getMTerm] getName]]
                }
            }
            incr index
            incr count
        }
        incr groups
    }
    stage_log "spares: $groups groups, $count spares and [expr {2 * $groups}] tie cells"
}

# Hold each revision bit's tie cell and its net from the floorplan on, since
# placement gives each tie load a new tie cell and repair merges tie cells
# whose loads a neighbouring tie can serve
proc hold_revision_cells {pattern expected} {
    set count 0
    foreach inst [revision_cells $pattern] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr count
    }
    if {$count != $expected} { error "spares: found $count revision cells, not $expected" }
    stage_log "spares: held $count revision cells"
}

proc revision_cells {pattern} {
    set found {}
    if {$pattern eq ""} { return $found }
    foreach inst [[top_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Place the opposite tie of each revision bit beside it, with a net of its
# own and no load
proc spare_add_revision_alternates {pattern expected} {
    set count 0
    foreach inst [revision_cells $pattern] {
        regexp $pattern [$inst getName] - bit
        switch -- [[$inst getMaster] getName] {
            sg13g2_tielo { set opposite sg13g2_tiehi; set pin L_HI }
            sg13g2_tiehi { set opposite sg13g2_tielo; set pin L_LO }
            default { error "spares: revision cell [$inst getName] is a [[$inst getMaster] getName]" }
        }
        if {![$inst isDoNotTouch]} { error "spares: revision cell [$inst getName] is not held" }
        lassign [$inst getLocation] x y
        set alternate [spare_cell rev_alt_$bit $opposite [to_um $x] [to_um $y]]
        [spare_pin $alternate $pin] connect [spare_net rev_alt_${bit}_out]
        incr count
    }
    if {$count != $expected} { error "spares: found $count revision cells, not $expected" }
    if {$count > 0} { stage_log "spares: $count opposite tie cells beside the revision cells" }
}

# Keep the spares' logic and nets from repair. The flops stay free, since
# a held flop stops the clock tree builder.
proc spare_hold {} {
    foreach net $::spare_nets { $net setDoNotTouch 1 }
    set held 0
    foreach name $::spare_cells {
        set inst [[top_block] findInst $name]
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr held
    }
    stage_log "spares: held $held cells from repair, [expr {[llength $::spare_cells] - $held}] flops left free"
}

# Add the spares of the level's plan after global placement, and the
# revision's opposite ties where the level has revision cells
proc add_spares {} {
    spare_add_groups $::spare_plan
    spare_add_revision_alternates $::revision_cells $::revision_bits
    spare_hold
}
