# Early SRAM clocks

source flow/lib/clock_tree.tcl

set sram_clock_cell sg13g2_buf_8
set sram_clock_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set sram_clock_pins {A_CLK B_CLK}

# Nets of the tree above a leaf, each with the late arrival at its driver's
# output, through buffers only
proc tree_ancestors {net} {
    set found {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || [clock_cell_kind [$driver getMaster]] ne "buffer"} break
        set output [output_iterm $driver]
        lappend found [list $net [get_property [get_pins [iterm_name $output]] arrival_max_rise]]
        set inputs [signal_inputs_of $driver]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $found
}

proc driver_arrival {net} {
    get_property [get_pins [iterm_name [output_iterm [net_driver_inst $net]]]] arrival_max_rise
}

# The net among the candidates whose arrival plus a delay comes nearest to
# a target
proc nearest_source {candidates target delay} {
    set best {}
    foreach net $candidates {
        set miss [expr {abs([driver_arrival $net] + $delay - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    if {$best eq ""} { error "SRAM clock: no net of the tree to take the clock from" }
    lindex $best 1
}

# Remove the buffers that drove the SRAM alone, up the tree to the first
# net with another load
proc prune_unloaded {net} {
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {[llength $loads]} return
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || [clock_cell_kind [$driver getMaster]] ne "buffer"} return
        set inputs [signal_inputs_of $driver]
        set above [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        stage_log "SRAM clock: removed [$driver getName], which drove the SRAM alone"
        foreach iterm [$driver getITerms] { $iterm disconnect }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Late clock arrival at the earliest of the read registers, which binds the
# read path
proc read_register_arrival {registers} {
    set pins [get_pins $registers]
    if {![llength $pins]} { error "SRAM clock: no read registers $registers" }
    tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Hang each SRAM's clock pins on a buffer of their own beside them, driven
# from the net of the tree whose arrival plus the buffer's delay comes
# nearest to the planned offset ahead of the earliest read register. The
# read path gains the offset, and the SRAM's input paths, which start at
# registers beside its pins, give it up.
proc schedule_sram_clocks {srams offset buffer_delay} {
    set block [top_block]
    set master [[ord::get_db] findMaster $::sram_clock_cell]
    estimate_parasitics -placement
    set index 0
    set built {}
    dict for {name registers} $srams {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "SRAM clock: no instance $name" }
        set pins [lmap pin $::sram_clock_pins { $inst findITerm $pin }]
        set leaf [[lindex $pins 0] getNet]
        foreach pin $pins {
            if {[$pin getNet] ne $leaf} { error "SRAM clock: the clock pins of $name are on different nets" }
        }
        set target [expr {[read_register_arrival $registers] - $offset}]
        set candidates [lmap entry [lrange [tree_ancestors $leaf] 1 end] { lindex $entry 0 }]
        set source [nearest_source $candidates $target $buffer_delay]
        set candidates [lmap net $candidates { $net getName }]

        # Put the buffer at the middle of the clock pins
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [$box yMin]
        }
        set buffer [odb::dbInst_create $block $master sram_clock_$index]
        set output [odb::dbNet_create $block sram_clock_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm [master_pin $master INPUT]] connect $source
        [$buffer findITerm [master_pin $master OUTPUT]] connect $output
        foreach pin $pins {
            $pin disconnect
            $pin connect $output
        }

        $buffer setLocation [expr {round([mean_of $xs])}] [expr {round([mean_of $ys]) - [$master getHeight] * 2}]
        $buffer setPlacementStatus PLACED
        lappend built [list $name $registers $buffer $candidates [$leaf getName]]
        incr index
    }
    detailed_placement
    estimate_parasitics -placement

    # Try each source with each buffer size, and keep the pair that comes
    # nearest to the offset
    foreach entry $built {
        lassign $entry name registers buffer candidates leaf
        set input [$buffer findITerm [master_pin $master INPUT]]
        set sram_pin [get_pins $name/[lindex $::sram_clock_pins 1]]
        prune_unloaded [[top_block] findNet $leaf]
        set candidates [lmap net $candidates { expr {[[top_block] findNet $net] ne "NULL" ? $net : [continue]} }]
        set best {}
        foreach source $candidates {
            $input disconnect
            $input connect [[top_block] findNet $source]
            foreach cell $::sram_clock_cells {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set ahead [expr {[read_register_arrival $registers] - [get_property $sram_pin arrival_max_rise]}]
                set miss [expr {abs($ahead - $offset)}]
                if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $source $cell] }
            }
        }
        lassign $best miss source cell
        $input disconnect
        $input connect [[top_block] findNet $source]
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set ahead [expr {[read_register_arrival $registers] - [get_property $sram_pin arrival_max_rise]}]
        stage_log [format "SRAM clock: %s %.3f ns ahead of its earliest read register (planned %.3f), %s from %s" \
            $name $ahead $offset $cell $source]
    }
}

proc master_pin {master io} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} { return [$mterm getName] }
    }
    error "[$master getName] has no $io pin"
}
