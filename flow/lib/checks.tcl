# Stage checks

proc check_failed {check lines} {
    foreach line [lrange $lines 0 19] { stage_log "$check: $line" }
    if {[llength $lines] > 20} { stage_log "$check: ... [expr {[llength $lines] - 20}] more" }
    error "flow $::level: $check check failed"
}

proc read_lines {file} {
    set in [open $file]
    set lines [split [string trim [read $in]] \n]
    close $in
    return $lines
}

# An endpoint fed only from blocks that have no timing view yet
proc behind_untimed_blocks {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
    if {[llength $pins] == 0} { return 0 }
    set starts [get_fanin -to $pins -startpoints_only -flat]
    if {[llength $starts] == 0} { return 0 }
    foreach start $starts {
        set inst [[top_block] findInst [get_full_name [$start instance]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { return 0 }
        if {[llength [get_lib_cells -quiet [[$inst getMaster] getName]]] > 0} { return 0 }
    }
    return 1
}

# A pin held by a tie cell, such as the clock of a spare flop
proc tied_off {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} { return 0 }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} { return 1 }
    }
    return 0
}

# Every endpoint must be timed, and every input and output have its delays,
# in each mode that sign-off reads. The modes are read one over the other
# in the order given, and each sets all that its timing depends on. Names
# matching an excused pattern, pins held by tie cells and endpoints behind
# untimed blocks pass.
proc check_constraints {modes {excused {}}} {
    foreach mode $modes {
        if {$mode ne $::env(MRC_MODE)} {
            set ::env(MRC_MODE) $mode
            read_constraints
        }
        set file $::build/reports/check_setup.$mode.txt
        check_setup -verbose > $file
        set faults {}
        set passed 0
        set header ""
        set listed 1
        foreach line [read_lines $file] {
            if {![string match " *" $line]} {
                if {!$listed} { lappend faults $header }
                set header [string trim $line]
                set listed 0
                continue
            }
            set listed 1
            set name [string trim $line]
            set known 0
            foreach pattern $excused {
                if {[string match $pattern $name]} { set known 1 }
            }
            if {$known || [tied_off $name] || [behind_untimed_blocks $name]} {
                incr passed
            } else {
                lappend faults "$name ($header)"
            }
        }
        if {!$listed} { lappend faults $header }
        if {[llength $faults] > 0} { check_failed "constraints ($mode mode)" $faults }
        set note [expr {$passed > 0 ? ", but for $passed excused, tied off or behind untimed blocks" : ""}]
        stage_log "constraints ($mode mode): every endpoint and port is timed$note"
    }
}

# Macros must be fixed, inside the core, on the manufacturing grid and
# clear of one another
proc check_macros {} {
    set block [top_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults [format "%s at (%.3f, %.3f) is off the %.3f um grid" $name [to_um $x] [to_um $y] [to_um $grid]]
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults] > 0} { check_failed macros $faults }
    stage_log "macros: [expr {[llength $boxes] / 2}] fixed, inside the core and on the grid"
}

# The grid must be whole, and every supply pin of every cell and macro on
# a supply net of its own kind
proc check_supplies {nets} {
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            check_failed supplies [list "$net: $message"]
        }
    }
    set faults {}
    set pins 0
    foreach inst [[top_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend faults "$pin is on no net"
            } elseif {[$net getSigType] ne $kind || [$net getName] ni $nets} {
                lappend faults "$pin ($kind) is on [$net getName]"
            }
        }
    }
    if {[llength $faults] > 0} { check_failed supplies $faults }
    stage_log "supplies: [join $nets " and "] are whole, with all $pins supply pins on them"
}
