# Drawn clock trunk of the top

source flow/lib/register_groups.tcl

set trunk_cell sg13g2_buf_16
set trunk_pin_cell sg13g2_buf_8
set trunk_pin_reach 8.0
set trunk_tolerance 0.05
set trunk_delay_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15}
set trunk_insts {}

proc master_pin {master io} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} { return [$mterm getName] }
    }
    error "[$master getName] has no $io pin"
}

# One buffer of the trunk on the given input net, at a point in dbu
proc trunk_buffer {name master_name x y input} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [top_block] $master $name]
    set output [odb::dbNet_create [top_block] ${name}_net]
    $output setSigType [$input getSigType]
    [$inst findITerm [master_pin $master INPUT]] connect $input
    [$inst findITerm [master_pin $master OUTPUT]] connect $output
    place_near $inst $x $y PLACED
    lappend ::trunk_insts $inst
    return $output
}

# Draw the trunk from the clock port down the centre channel to the middle
# of the spine, then an H to the partitions' clock pins. The pins come
# detached, and the tree that the tree builder has built for the top's own
# sinks stays on the port.
proc draw_partition_trunk {clock pins} {
    set ::free_spans [row_spans]
    set block [top_block]
    set root_net [[$block findBTerm $clock] getNet]

    # Floorplan: the centre channel between the partition columns, and the
    # spine between the partition rows
    set boxes [lmap iterm $pins { [$iterm getInst] getBBox }]
    set middle_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]) / 2}]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set spine_south [tcl::mathfunc::max {*}[lmap box $boxes { expr {[$box yMax] < $die_middle ? [$box yMax] : [continue]} }]]
    set spine_north [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box yMin] > $die_middle ? [$box yMin] : [continue]} }]]
    set spine_middle [expr {($spine_south + $spine_north) / 2}]
    stage_log [format "clock trunk: channel at %.2f um, spine %.2f to %.2f um" \
        [to_um $middle_x] [to_um $spine_south] [to_um $spine_north]]

    # Down the channel as the port's own wire, as the tree builder routes
    # its root, to a buffer at the channel's mouth. A buffer inside the
    # channel would lie far from every spare group.
    set y [expr {$spine_north - round($::row_height * [dbu])}]
    set net [trunk_buffer clock_trunk_root $::trunk_cell $middle_x $y $root_net]
    set centre [trunk_buffer clock_trunk_centre $::trunk_cell $middle_x $spine_middle $net]

    # The H: an arm each way, a leg between each side's two pins, and a
    # buffer beside each pin
    foreach side {west east} {
        set legs [lmap iterm $pins { expr {($side eq "west") == ([lindex [iterm_point $iterm] 0] < $middle_x) ? $iterm : [continue]} }]
        set leg_x [expr {round([tcl::mathop::+ {*}[lmap iterm $legs { lindex [iterm_point $iterm] 0 }]] / double([llength $legs]))}]
        set arm_x [expr {($middle_x + $leg_x) / 2}]
        set arm [trunk_buffer clock_trunk_$side $::trunk_cell $arm_x $spine_middle $centre]
        set leg [trunk_buffer clock_trunk_${side}_leg $::trunk_cell $leg_x $spine_middle $arm]
        foreach iterm $legs {
            set reach [expr {round($::trunk_pin_reach * [dbu]) + round($::row_height * [dbu]) / 2}]
            set y [lindex [iterm_point $iterm] 1]
            set y [expr {$y > $spine_middle ? $y - $reach : $y + $reach}]
            $iterm connect [trunk_buffer clock_trunk_[[$iterm getInst] getName] $::trunk_pin_cell [lindex [iterm_point $iterm] 0] $y $leg]
        }
    }
    global_connect

    # Keep the trunk from repair, which would size or remove its buffers
    foreach inst $::trunk_insts { set_dont_touch [get_cells [$inst getName]] }
    stage_log "clock trunk: [llength $::trunk_insts] buffers to [llength $pins] partition clock pins"
}

# Delay the tree builder's tree at its root until the top's own sinks meet
# the partitions' sinks, which arrive at their pins plus the partition's
# own mean latency
proc align_top_tree {clock partition_pins inside corner {rounds 6}} {
    set port_net [[[top_block] findBTerm $clock] getNet]
    set roots [lmap iterm [$port_net getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "clock_trunk_root" ? $iterm : [continue]}
    }]
    if {[llength $roots] != 1} { error "clock trunk: the tree builder's tree has [llength $roots] roots on $clock" }
    set root [lindex $roots 0]
    set root_pin [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]
    set pins [lmap iterm $partition_pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    for {set round 0} {$round < $rounds} {incr round} {
        set pin_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
        set ahead [expr {$pin_mean + $inside - [mean_clock_arrival $clock $corner]}]
        stage_log [format "clock trunk: top's own sinks %.3f ns ahead of the partitions' after %d delays" $ahead $round]
        if {$ahead < $::trunk_tolerance} break
        set cell [lindex $::trunk_delay_cells end-1]
        foreach {candidate cell_delay} $::trunk_delay_cells {
            if {$cell_delay <= $ahead} { set cell $candidate; break }
        }
        set box [[$root getInst] getBBox]
        set delay [insert_buffer -load_pins $root_pin -buffer_cell $cell \
            -location [list [to_um [$box xMin]] [to_um [expr {[$box yMin] - round($::row_height * [dbu])}]]] \
            -buffer_name clock_tree_delay -net_name clock_tree_delay_net]
        set_dont_touch $delay
        lappend ::trunk_insts [[top_block] findInst [get_name $delay]]
        detailed_placement
        estimate_parasitics -placement
    }
}

# List the drawn cells with their nets and places, for the picture
proc write_trunk_table {file} {
    set out [open $file w]
    puts $out "# instance\tinput net\toutput net\tx um\ty um"
    foreach inst $::trunk_insts {
        set master [$inst getMaster]
        set box [$inst getBBox]
        puts $out [join [list [$inst getName] [[[$inst findITerm [master_pin $master INPUT]] getNet] getName] \
            [[[$inst findITerm [master_pin $master OUTPUT]] getNet] getName] \
            [format %.1f [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
            [format %.1f [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]] \t]
    }
    close $out
    stage_log "clock trunk: [llength $::trunk_insts] cells listed in $file"
}
