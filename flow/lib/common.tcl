# Shared layout steps

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set site_width 0.48
set row_height 3.78

proc stage_log {text} { puts "flow $::level: $text" }

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_grid {value} { expr {round($value / 0.005) * 0.005} }

proc read_views {{extra_lefs {}}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    foreach lef $extra_lefs { read_lef $lef }
    read_liberties
}

proc read_liberties {} {
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
}

proc load_netlist {} {
    read_verilog $::build/synth.v
    link_design $::level
}

proc load_stage {name} {
    read_liberties
    read_db $::build/$name.odb
}

# Read the constraints with queries that stop at a pattern matching
# nothing, which would otherwise leave a budget or exception unapplied
# with only a warning. FLOW_SDC reads another copy of the file.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -quiet - -of_objects { return [$query {*}$args] }
            -filter - -hsc { lappend flags $word [lindex $args [incr index]] }
            default {
                if {[string match -* $word]} { lappend flags $word } else { lappend patterns {*}$word }
            }
        }
    }
    foreach pattern $patterns {
        if {[llength [$query {*}$flags [list $pattern]]] == 0} {
            error "constraints: [string range $query 7 end] '$pattern' matches nothing"
        }
    }
    $query {*}$args
}

proc read_constraints {} {
    set sdc constraints/$::level.sdc
    if {[info exists ::env(FLOW_SDC)]} { set sdc $::env(FLOW_SDC) }
    foreach query $::strict_queries {
        rename ::$query ::strict_$query
        proc ::$query {args} "strict_query strict_$query {*}\$args"
    }
    set failed [catch {read_sdc $sdc} message options]
    foreach query $::strict_queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { return -options $options $message }
    set_wire_parasitics
    set_dont_use $::env(DONT_USE_CELLS)
}

# Sign-off extracts with the kit's pattern rules at nominal and scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, with the
# technology LEF's resistance per via cut. The estimates take the same
# scale and vias. A session with one corner stands for the slow one.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88 default 1.12}

proc lef_cut_resistances {} {
    set file [open $::env(TECH_LEF)]
    set text [read $file]
    close $file
    set ohms {}
    foreach {- name body} [regexp -all -inline {LAYER\s+(\S+)\s(.*?)END\s+\1\s} $text] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)\s*;} $body - value]} {
            dict set ohms $name $value
        }
    }
    if {![dict size $ohms]} { error "no via resistance in $::env(TECH_LEF)" }
    return $ohms
}

# Set the layer and via parasitics of each corner from the platform's
# nominal layer values. Its via values are left out, since they are a tenth
# of the technology LEF's and would also be written into the database.
proc set_wire_parasitics {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set cuts [lef_cut_resistances]
    set tech [ord::get_db_tech]
    dict for {name value} $cuts { [$tech findLayer $name] setResistance $value }
    set count 0
    foreach corner [lmap corner [sta::corners] { $corner name }] {
        set scale [dict get $::capacitance_scale $corner]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer ohms farads]} {
                set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
                incr count
            } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line - kind ohms farads]} {
                set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
                incr count
            }
        }
        dict for {name value} $cuts {
            if {[$tech findLayer $name] ne "NULL"} {
                set_layer_rc -corner $corner -via $name -resistance [expr {$value / 1000.0}]
            }
        }
    }
    if {$count == 0} { error "no layer parasitics read from the platform" }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    stage_log "saved $name"
}

# Tracks on the cells' grid, 0.48 um across and 0.42 um up
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc top_block {} { [[ord::get_db] getChip] getBlock }

# Die and signal pin shapes of a level, in um, from its outline table
proc read_outline_table {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set die {}
    set pins {}
    foreach line $lines {
        if {$line eq "" || [string match "#*" $line] || [string match "kind\t*" $line]} continue
        lassign [split $line \t] kind name layer x0 y0 x1 y1
        switch -- $kind {
            die { set die [list $x0 $y0 $x1 $y1] }
            pin { lappend pins [list $name $layer $x0 $y0 $x1 $y1] }
            default { error "outline: unknown line '$line' in $path" }
        }
    }
    if {[llength $die] == 0 || [llength $pins] == 0} { error "outline: $path lacks the die or the pins" }
    list $die $pins
}

# Give each signal port the shapes of the table. A port that the table
# lacks, or a pin that the netlist lacks, stops the stage.
proc place_table_pins {pins} {
    set block [top_block]
    set tech [ord::get_db_tech]
    set placed [dict create]
    foreach pin $pins {
        lassign $pin name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "outline: the netlist has no port $name" }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "outline: no layer $layer_name for $name" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * [dbu])} }]
        $bpin setPlacementStatus PLACED
        dict set placed $name 1
    }
    set missing {}
    foreach name [ports_matching *] {
        if {![dict exists $placed $name]} { lappend missing $name }
    }
    if {[llength $missing]} { error "outline: no pin in the table for [join $missing {, }]" }
    stage_log "placed [dict size $placed] pins from the outline table"
}
proc dbu {} { [top_block] getDbUnitsPerMicron }
proc to_um {value} { expr {double($value) / [dbu]} }

# Area of the standard cells, and of the macros by master, in um2
proc instance_areas {} {
    set cells 0.0
    set macros {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set name [$master getName]
            dict set macros $name [expr {([dict exists $macros $name] ? [dict get $macros $name] : 0.0) + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

proc sum_values {dictionary} { tcl::mathop::+ 0.0 {*}[dict values $dictionary] }

proc instances_of {master_name} {
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[top_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return $found
}

proc report_stage_timing {name} {
    set file $::build/reports/$name.timing.txt
    file mkdir [file dirname $file]
    report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded > $file
    report_checks -path_delay max -group_path_count 3 >> $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set area [lindex [instance_areas] 0]
    set summary [format "worst_slack_ns %.3f\ntns_ns %.3f\ncell_area_um2 %.1f\n" \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $area]
    set out [open $::build/reports/$name.summary.txt w]
    puts -nonewline $out $summary
    close $out
    stage_log "$name: [string map {\n {, }} [string trim $summary]]"
}
