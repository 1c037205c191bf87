# Clock network queries and reports

set clock_fanout_limit 8

# Sort a master into buffer, inverter, gate or other by its Liberty cell
proc clock_cell_kind {master} {
    set name [$master getName]
    if {[info exists ::clock_cell_kinds($name)]} { return $::clock_cell_kinds($name) }
    set kind other
    if {![$master isBlock]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell ne ""} {
            if {[get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
    }
    set ::clock_cell_kinds($name) $kind
    return $kind
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc has_output {master} {
    foreach mterm [$master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { return 1 } }
    return 0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every clock gate of the design, found by its Liberty cell
proc clock_gates {} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[clock_cell_kind [$inst getMaster]] eq "gate"} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc clock_gate_pin {gate kind} {
    foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        set input [expr {[$iterm getIoType] eq "INPUT"}]
        if {$kind eq "clock" && $input && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} { return $iterm }
        if {$kind eq "output" && [$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "clock gate [$gate getName] has no $kind pin"
}

# Walk a clock network from a net through buffers, inverters and gates.
# Returns a dict: sinks (pairs of load pin and branch, where the branch is
# the nearest gate above the sink or "free"), nets, buffers and gates.
proc clock_network {net} {
    set sinks {}
    set nets {}
    set buffers {}
    set gates {}
    set queue [list $net free]
    while {[llength $queue]} {
        set queue [lassign $queue net branch]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            switch [clock_cell_kind [$inst getMaster]] {
                buffer - inverter {
                    set out [output_iterm $inst]
                    if {$out eq "NULL"} continue
                    lappend buffers $inst
                    lappend queue [$out getNet] $branch
                }
                gate {
                    if {[[$iterm getMTerm] getName] ne [[[clock_gate_pin $inst clock] getMTerm] getName]} {
                        error "clock network of [$net getName] reaches [$inst getName] at an enable"
                    }
                    lappend gates $inst
                    set out [clock_gate_pin $inst output]
                    if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] [$inst getName] }
                }
                default {
                    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} { lappend sinks $iterm $branch }
                }
            }
        }
    }
    dict create sinks $sinks nets $nets buffers $buffers gates $gates
}

# The clock of every register, by name
proc register_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        set port [[top_block] findBTerm [get_name $clock]]
        if {$port eq "NULL"} continue
        foreach {iterm branch} [dict get [clock_network [$port getNet]] sinks] {
            dict set clocks [[$iterm getInst] getName] [get_name $clock]
        }
    }
    return $clocks
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Early and late rising arrival of a clock at a pin, in ns, at one corner
proc clock_arrival {pin_name corner} {
    set pin [get_pins $pin_name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "no rising clock arrival at $pin_name ($corner)"
    }
    list $early $late
}

proc mean_of {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

# Arrivals of a network's sinks at each corner: {corner {pin {early late}}}
proc sink_arrivals {network corners} {
    set found {}
    foreach {iterm branch} [dict get $network sinks] {
        set name [iterm_name $iterm]
        foreach corner $corners { dict set found $corner $name [clock_arrival $name $corner] }
    }
    return $found
}

# Nets of the design over the fanout limit, antenna diodes aside, which
# have no output
proc nets_over_fanout {limit} {
    set over {}
    foreach net [[top_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" && [has_output [[$iterm getInst] getMaster]]} { incr loads }
        }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} { incr loads } }
        if {$loads > $limit} { lappend over [$net getName] $loads }
    }
    return $over
}

# Write the clock figures of the level: per clock its sinks, buffers,
# insertion and skew at both corners, and per branch (the free tree and
# each gate) its arrivals against the free tree. Returns the figures of
# clk_core as a dict.
proc report_clock_tree {file {extra_sinks {}}} {
    set corners {slow fast}
    set out [open $file w]
    set figures {}
    set clock_nets {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [[top_block] findBTerm $name]
        if {$port eq "NULL"} continue
        set network [clock_network [$port getNet]]
        lappend clock_nets {*}[dict get $network nets]
        set arrivals [sink_arrivals $network $corners]
        set sinks [dict get $network sinks]
        puts $out [format "%s: %d sinks, %d gates, %d buffers and inverters, %d nets" $name \
            [expr {[llength $sinks] / 2}] [llength [dict get $network gates]] \
            [llength [dict get $network buffers]] [llength [dict get $network nets]]]
        dict set figures $name buffers [llength [dict get $network buffers]]

        # Count a partition's sinks at its pin plus its own mean latency
        set branch_of {}
        foreach {iterm branch} $sinks { dict set branch_of [iterm_name $iterm] $branch }
        if {$name eq "clk_core"} {
            foreach {pin inside} $extra_sinks {
                dict set branch_of $pin partitions
                foreach corner $corners {
                    lassign [dict get $arrivals $corner $pin] early late
                    set more [dict get $inside $corner]
                    dict set arrivals $corner $pin [list [expr {$early + $more}] [expr {$late + $more}]]
                }
            }
        }
        foreach corner $corners {
            set pins [dict get $arrivals $corner]
            set middles [lmap {pin times} $pins { mean_of $times }]
            set latest [tcl::mathfunc::max {*}[lmap {pin times} $pins { lindex $times 1 }]]
            set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
            puts $out [format "  %s: insertion %.3f ns, skew %.3f ns, mean %.3f ns" $corner $latest $skew [mean_of $middles]]
            dict set figures $name $corner [list $latest $skew [mean_of $middles]]
            set ranked [lsort -real -index 1 [lmap {pin times} $pins { list $pin [mean_of $times] }]]
            foreach {label entries} [list earliest [lrange $ranked 0 2] latest [lrange $ranked end-2 end]] {
                puts $out "    $label: [join [lmap entry $entries { format {%s %.3f} {*}$entry }] {, }]"
            }
        }

        # Branches: the free tree and each gate's
        set branches {}
        dict for {pin branch} $branch_of { dict lappend branches $branch $pin }
        set free_means {}
        foreach corner $corners {
            set pins [expr {[dict exists $branches free] ? [dict get $branches free] : {}}]
            dict set free_means $corner [mean_of [lmap pin $pins { mean_of [dict get $arrivals $corner $pin] }]]
        }
        puts $out [format "  %-56s %5s %8s %8s %8s %8s %8s" branch sinks "slow min" "slow max" "from free" "fast min" "from free"]
        foreach branch [lsort [dict keys $branches]] {
            set pins [dict get $branches $branch]
            set line [format "  %-56s %5d" $branch [llength $pins]]
            foreach corner $corners {
                set middles [lmap pin $pins { mean_of [dict get $arrivals $corner $pin] }]
                set offset [expr {[mean_of $middles] - [dict get $free_means $corner]}]
                if {$corner eq "slow"} {
                    append line [format " %8.3f %8.3f %+8.3f" [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $offset]
                } else {
                    append line [format " %8.3f %+8.3f" [tcl::mathfunc::min {*}$middles] $offset]
                }
                dict set figures $name branches $branch $corner $offset
            }
            puts $out $line
        }
    }

    # Fanout over the limit, on clock nets and on all nets
    set over [nets_over_fanout $::clock_fanout_limit]
    foreach net $clock_nets { set is_clock([$net getName]) 1 }
    set clock_over [lmap {net loads} $over { expr {[info exists is_clock($net)] ? $net : [continue]} }]
    puts $out [format "nets over fanout %d: %d, %d of them clock nets" $::clock_fanout_limit [expr {[llength $over] / 2}] [llength $clock_over]]
    foreach {net loads} $over { puts $out "  $net $loads" }
    close $out
    dict set figures over_fanout [expr {[llength $over] / 2}]
    dict set figures clock_over_fanout [llength $clock_over]
    return $figures
}

proc log_clock_figures {figures} {
    lassign [dict get $figures clk_core slow] slow_insertion slow_skew
    lassign [dict get $figures clk_core fast] fast_insertion fast_skew
    stage_log [format "clk_core: %d buffers, insertion %.3f / %.3f ns, skew %.3f / %.3f ns (slow / fast), %d nets over fanout %d (%d clock nets)" \
        [dict get $figures clk_core buffers] $slow_insertion $fast_insertion $slow_skew $fast_skew \
        [dict get $figures over_fanout] $::clock_fanout_limit [dict get $figures clock_over_fanout]]
}

# Even out each gated branch against the free tree at the slow corner. An
# early branch gets buffers ahead of its gate. A late one moves its gate's
# clock pin up the tree to the net whose arrival suits it, where that net
# has room under the fanout limit.
set gate_branch_tolerance 0.04
set gate_delay_buffer sg13g2_buf_2

proc net_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return NULL
}

proc net_arrival {net corner} {
    mean_of [lmap iterm [net_loads $net] { mean_of [clock_arrival [iterm_name $iterm] $corner] }]
}

# Offset of each gated branch's mean from the free registers' at a corner
proc gate_branch_offsets {root corner} {
    set network [clock_network $root]
    set branches {}
    foreach {iterm branch} [dict get $network sinks] {
        if {![is_register [$iterm getInst]]} continue
        dict lappend branches $branch [mean_of [clock_arrival [iterm_name $iterm] $corner]]
    }
    if {![dict exists $branches free]} { return {} }
    set free [mean_of [dict get $branches free]]
    set offsets {}
    foreach gate [dict get $network gates] {
        set name [$gate getName]
        if {[dict exists $branches $name]} { dict set offsets $name [expr {[mean_of [dict get $branches $name]] - $free}] }
    }
    return $offsets
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { return 0 }
    expr {[clock_cell_kind $master] ne "gate"}
}

# Move a gate's clock pin to an earlier net on its way to the root
proc hoist_gate {gate offset corner} {
    set pin [clock_gate_pin $gate clock]
    set net [$pin getNet]
    set wanted [expr {[net_arrival $net $corner] - $offset}]
    set best {}
    set driver [net_driver_inst $net]
    while {$driver ne "NULL" && [clock_cell_kind [$driver getMaster]] eq "buffer" && ![$driver isDoNotTouch]} {
        set upper [[lindex [signal_inputs_of $driver] 0] getNet]
        if {[llength [net_loads $upper]] < $::clock_fanout_limit && [llength [$upper getBTerms]] == 0} {
            set gap [expr {abs([net_arrival $upper $corner] - $wanted)}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $upper] }
        }
        set driver [net_driver_inst $upper]
    }
    if {$best eq ""} { return 0 }
    set upper [lindex $best 1]
    $pin disconnect
    $pin connect $upper
    remove_idle_clock_buffers $net
    return 1
}

proc signal_inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

# Remove the buffers left driving nothing after a move, up the tree
proc remove_idle_clock_buffers {net} {
    while {[llength [net_loads $net]] == 0} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || [clock_cell_kind [$driver getMaster]] ni {buffer inverter}} return
        set upper [[lindex [signal_inputs_of $driver] 0] getNet]
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}

proc balance_gate_branches {{rounds 3} {delay_early 1}} {
    set corner slow
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach clock [all_clocks] {
            set port [[top_block] findBTerm [get_name $clock]]
            if {$port eq "NULL"} continue
            dict for {name offset} [gate_branch_offsets [$port getNet] $corner] {
                set gate [[top_block] findInst $name]
                if {$offset < -$::gate_branch_tolerance && $delay_early} {
                    set pin [clock_gate_pin $gate clock]
                    lassign [inst_centre $gate] x y
                    insert_buffer -load_pins [get_pins [iterm_name $pin]] -buffer_cell $::gate_delay_buffer \
                        -location [list [to_um $x] [to_um [expr {$y + round($::row_height * [dbu])}]]] \
                        -buffer_name clock_gate_delay -net_name clock_gate_delay_net
                    incr changed
                } elseif {$offset > $::gate_branch_tolerance} {
                    incr changed [hoist_gate $gate $offset $corner]
                }
            }
        }
        stage_log "gate branches, round $round: $changed gates moved or delayed"
        if {!$changed} break
        detailed_placement
        estimate_parasitics -placement
    }
}

# Stop the stage where a clock net drives more loads than the limit
proc check_clock_fanout {} {
    set over {}
    set count 0
    foreach clock [all_clocks] {
        set port [[top_block] findBTerm [get_name $clock]]
        if {$port eq "NULL"} continue
        foreach net [dict get [clock_network [$port getNet]] nets] {
            set loads [llength [lmap iterm [net_loads $net] { expr {[has_output [[$iterm getInst] getMaster]] ? $iterm : [continue]} }]]
            if {$loads > $::clock_fanout_limit} { lappend over "[$net getName] ($loads)" }
            incr count
        }
    }
    if {[llength $over]} {
        error "clock fanout: [llength $over] of $count clock nets over $::clock_fanout_limit loads: [join [lrange $over 0 4] {, }]"
    }
    stage_log "clock fanout: all $count clock nets within $::clock_fanout_limit loads"
}
