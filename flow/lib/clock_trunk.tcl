# Drawn clock trunk of the top

source flow/lib/register_groups.tcl

set trunk_cell sg13g2_buf_16
set trunk_arm_cell sg13g2_buf_8
set trunk_pin_cell sg13g2_buf_8
set trunk_tap_cell sg13g2_buf_8
set trunk_delay_cells {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15}
set trunk_step 300.0
set trunk_taps 8
set trunk_gates_per_tap 4
set trunk_pin_reach 8.0

proc master_pin {master io} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} { return [$mterm getName] }
    }
    error "[$master getName] has no $io pin"
}

# Cut a fixed cell out of the hard placement blockages that it lies under,
# keeping the rest of each blockage, so that the channel stays closed to
# every other cell
proc clear_blockages {inst} {
    set box [$inst getBBox]
    foreach blockage [[top_block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
        set area [$blockage getBBox]
        if {![boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
              [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]]} continue
        lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] x0 y0 x1 y1
        odb::dbBlockage_destroy $blockage
        if {[$box yMin] > $y0} { odb::dbBlockage_create [top_block] $x0 $y0 $x1 [$box yMin] }
        if {[$box yMax] < $y1} { odb::dbBlockage_create [top_block] $x0 [$box yMax] $x1 $y1 }
    }
}

# Make one buffer of the trunk on the given input net, at a point in dbu
proc trunk_buffer {name master_name x y input {status PLACED}} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [top_block] $master $name]
    set output [odb::dbNet_create [top_block] ${name}_net]
    $output setSigType [$input getSigType]
    [$inst findITerm [master_pin $master INPUT]] connect $input
    [$inst findITerm [master_pin $master OUTPUT]] connect $output
    place_near $inst $x $y $status
    if {$status eq "FIRM"} { clear_blockages $inst }
    lappend ::trunk_insts $inst
    return $output
}

# Split points {x y item} into count groups of equal size, cutting the
# longer side at the median each time
proc bisect {points count} {
    if {$count <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] [expr {$count / 2}]] [bisect [lrange $sorted $half end] [expr {$count / 2}]]
}

# Draw the trunk from the clock port down the centre channel to the middle
# of the spine, then an H to the partitions' clock pins. The top's own
# sinks are split into groups, each on a tap buffer at its centre, driven
# from the nearest node of the tap arms. Returns the tap nets of registers
# and of gates.
proc draw_clock_trunk {clock master_name} {
    set ::trunk_insts {}
    set ::free_spans [row_spans]
    set block [top_block]
    set port [$block findBTerm $clock]
    set root_net [$port getNet]

    # Floorplan: the centre channel between the partition columns, and
    # the spine between the partition rows
    set partitions [instances_of $master_name]
    set boxes [lmap inst $partitions { $inst getBBox }]
    set middle_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]) / 2}]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set spine_south [tcl::mathfunc::max {*}[lmap box $boxes { expr {[$box yMax] < $die_middle ? [$box yMax] : [continue]} }]]
    set spine_north [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box yMin] > $die_middle ? [$box yMin] : [continue]} }]]
    set spine_middle [expr {($spine_south + $spine_north) / 2}]
    lassign [$port getFirstPinLocation] found port_x port_y
    stage_log [format "clock trunk: port at %.2f %.2f um, channel middle %.2f um, spine %.2f to %.2f um" \
        [to_um $port_x] [to_um $port_y] [to_um $middle_x] [to_um $spine_south] [to_um $spine_north]]

    # Partition clock pins, and the top's own sinks: registers and SRAMs,
    # and the clock gates apart
    set pins {}
    set sinks {}
    set gate_sinks {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        lassign [inst_centre $inst] x y
        if {[$inst getMaster] eq [[ord::get_db] findMaster $master_name]} {
            lappend pins $iterm
        } elseif {[clock_cell_kind [$inst getMaster]] eq "gate"} {
            lappend gate_sinks [list $x $y $iterm]
        } else {
            lappend sinks [list $x $y $iterm]
        }
    }

    # Down the channel, fixed since the channel is blocked for placement
    set step [expr {round($::trunk_step * [dbu])}]
    set y [expr {[[$block getCoreArea] yMax] - round($::row_height * [dbu]) / 2}]
    set net [trunk_buffer clock_trunk_root $::trunk_cell $middle_x $y $root_net FIRM]
    set index 0
    while {$y - $step > $spine_north} {
        set y [expr {$y - $step}]
        set net [trunk_buffer clock_trunk_channel_[incr index] $::trunk_cell $middle_x $y $net FIRM]
    }
    set centre [trunk_buffer clock_trunk_centre $::trunk_cell $middle_x $spine_middle $net]

    # The top's own sinks hang from tap arms that run beside the H's arms
    # from the centre, so that the delay that they need to meet the
    # partitions' sinks is shared by all the taps of an arm
    set nodes [list [trunk_buffer clock_tap_centre $::trunk_arm_cell $middle_x $spine_middle $centre] \
        $middle_x $spine_middle]

    # The H: an arm each way to the legs under the partition pins
    foreach side {west east} {
        set legs [lmap iterm $pins {
            lassign [iterm_point $iterm] x
            expr {($side eq "west") == ($x < $middle_x) ? $iterm : [continue]}
        }]
        set leg_x [expr {round([mean_of [lmap iterm $legs { lindex [iterm_point $iterm] 0 }]])}]
        set arm_x [expr {($middle_x + $leg_x) / 2}]
        set arm [trunk_buffer clock_trunk_$side $::trunk_cell $arm_x $spine_middle $centre]
        set leg [trunk_buffer clock_trunk_${side}_leg $::trunk_cell $leg_x $spine_middle $arm]
        set tap_arm [trunk_buffer clock_tap_$side $::trunk_arm_cell $arm_x $spine_middle $centre]
        set tap_leg [trunk_buffer clock_tap_${side}_leg $::trunk_arm_cell $leg_x $spine_middle $tap_arm]
        lappend nodes $tap_arm $arm_x $spine_middle $tap_leg $leg_x $spine_middle
        foreach iterm $legs {
            lassign [iterm_point $iterm] x y
            set reach [expr {round($::trunk_pin_reach * [dbu]) + round($::row_height * [dbu]) / 2}]
            set y [expr {$y > $spine_middle ? $y - $reach : $y + $reach}]
            set name [[$iterm getInst] getName]
            set pin_net [trunk_buffer clock_trunk_$name $::trunk_pin_cell $x $y $leg]
            $iterm disconnect
            $iterm connect $pin_net
        }
    }

    # Taps: registers and SRAMs on some, the clock gates on others, so that
    # each gate's branch can be delayed on its own. The nearest node with
    # room under the fanout limit drives each tap.
    set gate_taps [expr {max(1, int(ceil(double([llength $gate_sinks]) / $::trunk_gates_per_tap)))}]
    set gate_taps [expr {2 ** int(ceil(log($gate_taps) / log(2)))}]
    set ::trunk_taps_of {}
    set index 0
    foreach {kind groups} [list registers [bisect $sinks $::trunk_taps] gates [expr {[llength $gate_sinks] ? [bisect $gate_sinks $gate_taps] : {}}]] {
        foreach group $groups {
            if {![llength $group]} continue
            set x [expr {round([mean_of [lmap point $group { lindex $point 0 }]])}]
            set y [expr {round([mean_of [lmap point $group { lindex $point 1 }]])}]
            set best {}
            foreach {node node_x node_y} $nodes {
                if {[llength [net_loads $node]] >= $::clock_fanout_limit} continue
                set way [expr {abs($node_x - $x) + abs($node_y - $y)}]
                if {$best eq "" || $way < [lindex $best 0]} { set best [list $way $node] }
            }
            if {$best eq ""} { error "clock trunk: no node has room for another tap" }
            set tap [trunk_buffer clock_tap_$index $::trunk_tap_cell $x $y [lindex $best 1]]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $tap
            }
            dict lappend ::trunk_taps_of $kind $tap
            stage_log [format "clock tap %d: %d %s at %.0f %.0f um, from %s" $index [llength $group] $kind \
                [to_um $x] [to_um $y] [[net_driver_inst [lindex $best 1]] getName]]
            incr index
        }
    }
    global_connect

    # Keep the trunk's cells from repair, which would size or remove them
    foreach inst $::trunk_insts { set_dont_touch [get_cells [$inst getName]] }
    stage_log "clock trunk: [llength $::trunk_insts] buffers, $index taps"
    return $::trunk_taps_of
}

# List the drawn part of a clock's tree, from its port to the taps and
# gates: each cell with its input and output net and its place
proc write_trunk_table {file clock} {
    set out [open $file w]
    puts $out "# instance\tinput net\toutput net\tx um\ty um"
    set network [clock_network [[[top_block] findBTerm $clock] getNet]]
    set count 0
    foreach inst [dict get $network buffers] {
        if {![regexp {^clock_(trunk|tap|delay|gate_delay)} [$inst getName]]} continue
        lassign [inst_centre $inst] x y
        puts $out [join [list [$inst getName] [[[lindex [signal_inputs_of $inst] 0] getNet] getName] \
            [[[output_iterm $inst] getNet] getName] [format %.1f [to_um $x]] [format %.1f [to_um $y]]] \t]
        incr count
    }
    close $out
    stage_log "clock trunk: $count cells listed in $file"
}

# Nets that the tree builder must build: the register taps, every gate's
# output and the other clocks from their ports. A tap of gates drives its
# few gates itself.
proc tree_nets {taps trunk_clock} {
    set nets [lmap net [dict get $taps registers] { $net getName }]
    foreach gate [clock_gates] {
        set out [[clock_gate_pin $gate output] getNet]
        if {$out ne "NULL"} { lappend nets [$out getName] }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name eq $trunk_clock} continue
        set port [[top_block] findBTerm $name]
        if {$port ne "NULL"} { lappend nets [[$port getNet] getName] }
    }
    return $nets
}

# Points of the top's tree where a branch can be delayed: the tap arms,
# the taps and the gates, each with the points and registers right below
# it. Returns {point {children registers}} from the root buffer down.
proc delay_points {root} {
    set points [dict create $root {}]
    set stack [list $root [[output_iterm $root] getNet]]
    while {[llength $stack]} {
        set stack [lassign $stack point net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set kind [clock_cell_kind [$inst getMaster]]
            set name [$inst getName]
            if {$kind eq "gate" || ($kind eq "buffer" && [regexp {^clock_(tap|trunk)_} $name] && ![regexp {_delay} $name])} {
                dict lappend points $point [list child $inst]
                dict lappend points $inst
                lappend stack $inst [[output_iterm $inst] getNet]
            } elseif {$kind in {buffer inverter}} {
                lappend stack $point [[output_iterm $inst] getNet]
            } elseif {[is_register $inst]} {
                dict lappend points $point [list register $iterm]
            }
        }
    }
    return $points
}

proc point_input {inst} {
    if {[clock_cell_kind [$inst getMaster]] eq "gate"} { return [clock_gate_pin $inst clock] }
    lindex [signal_inputs_of $inst] 0
}

# Mean arrival of the registers right below each point at a corner
proc point_means {points corner} {
    set means {}
    dict for {point entries} $points {
        set times [lmap entry $entries {
            lassign $entry kind item
            expr {$kind eq "register" ? [mean_of [clock_arrival [iterm_name $item] $corner]] : [continue]}
        }]
        if {[llength $times]} { dict set means $point [mean_of $times] }
    }
    return $means
}

# Put a delay cell ahead of a point, the longest that it can spare, in
# slow-corner ns, or the shortest. The point's cell may be held from repair.
proc delay_point {inst spare} {
    set iterm [point_input $inst]
    set held [$inst isDoNotTouch]
    if {$held} { unset_dont_touch [get_cells [$inst getName]] }
    lassign [inst_centre $inst] x y
    set name [expr {[clock_cell_kind [$inst getMaster]] eq "gate" ? "clock_gate_delay" : "clock_tap_delay"}]
    set cell [lindex $::trunk_delay_cells end-1]
    foreach {candidate cell_delay} $::trunk_delay_cells {
        if {$cell_delay <= $spare} { set cell $candidate; break }
    }
    set delay [insert_buffer -load_pins [get_pins [iterm_name $iterm]] -buffer_cell $cell \
        -location [list [to_um $x] [to_um [expr {$y + round($::row_height * [dbu])}]]] \
        -buffer_name $name -net_name ${name}_net]
    if {$held} { set_dont_touch [get_cells [$inst getName]] }
    set_dont_touch $delay
}

# Delay the branches of the top's tree until each meets the latest branch
# or the partitions' sinks, whichever is later at the start. The target
# stays, since a delay that overshoots would otherwise drag every other
# branch after it. A point that all the branches below it can spare is
# delayed as a whole, else its children are looked at. The partitions' own
# path is left alone.
set trunk_tolerance 0.05

proc balance_branches {root partition_pins inside corner {rounds 16}} {
    set partition_mean [expr {[mean_of [lmap pin $partition_pins { mean_of [clock_arrival $pin $corner] }]] + $inside}]
    set log [open $::build/reports/clock_branches.txt w]
    for {set round 1} {$round <= $rounds} {incr round} {
        set points [delay_points $root]
        set means [point_means $points $corner]
        if {$round == 1} { set target [tcl::mathfunc::max $partition_mean {*}[dict values $means]] }

        # What each point can spare, from the leaves up
        set need {}
        foreach point [lreverse [dict keys $points]] {
            set spare [expr {[dict exists $means $point] ? $target - [dict get $means $point] : 1e9}]
            foreach entry [dict get $points $point] {
                lassign $entry kind item
                if {$kind eq "child" && [dict exists $need $item]} { set spare [expr {min($spare, [dict get $need $item])}] }
            }
            dict set need $point $spare
        }

        # Delay the highest points that can spare it, never the partitions' path
        set delayed 0
        set queue [list [lindex [dict keys $points] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue point]
            set spare [dict get $need $point]
            if {$spare >= 1e9} continue
            if {$spare >= $::trunk_tolerance && ![regexp {^clock_trunk_} [$point getName]]} {
                delay_point $point $spare
                incr delayed
                continue
            }
            foreach entry [dict get $points $point] {
                lassign $entry kind item
                if {$kind eq "child"} { lappend queue $item }
            }
        }

        puts $log [format "round %d: target %.3f ns, %d delays" $round $target $delayed]
        dict for {point mean} $means { puts $log [format "  %-56s %.3f %+.3f" [$point getName] $mean [expr {$mean - $target}]] }
        stage_log [format "branches, round %d: target %.3f ns, earliest %.3f ns before it, %d delays added" \
            $round $target [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}] $delayed]
        if {!$delayed} break
        detailed_placement
        estimate_parasitics -placement
    }
    close $log
}

# Move the latest branch of the top's tree up, one driver at a time, while
# it comes after the partitions' sinks and the net above has room under the
# fanout limit. Its gate or tap then takes the clock earlier, and the other
# branches are delayed to meet it rather than all of them to meet it late.
proc hoist_late_branches {root partition_pins inside corner {moves 12}} {
    set partition_mean [expr {[mean_of [lmap pin $partition_pins { mean_of [clock_arrival $pin $corner] }]] + $inside}]
    set blocked {}
    for {set move 1} {$move <= $moves} {incr move} {
        set means [point_means [delay_points $root] $corner]
        foreach point $blocked { dict unset means $point }
        if {![dict size $means]} break
        set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
        set late [expr {[dict get $means $latest] - $partition_mean}]
        if {$late < $::trunk_tolerance} break
        set pin [point_input $latest]
        set driver [net_driver_inst [$pin getNet]]
        if {$driver eq "NULL" || $driver eq $root || [clock_cell_kind [$driver getMaster]] ni {buffer inverter}} {
            lappend blocked $latest
            continue
        }
        set upper [[lindex [signal_inputs_of $driver] 0] getNet]
        if {[llength [net_loads $upper]] >= $::clock_fanout_limit} {
            lappend blocked $latest
            continue
        }
        set net [$pin getNet]
        move_pin $pin $upper
        remove_idle_clock_buffers $net
        stage_log [format "moved %s up to %s, %.3f ns after the partitions' sinks" [$latest getName] [$upper getName] $late]
        estimate_parasitics -placement
    }
}

# Move a pin to another net, whether or not its cell is held from repair
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}
