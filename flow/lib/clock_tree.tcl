# Clock network queries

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

proc mean_of {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return NULL
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { return 0 }
    expr {[clock_cell_kind $master] ne "gate"}
}

proc signal_inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

