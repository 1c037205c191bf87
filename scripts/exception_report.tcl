# Timing exception report

set level $::env(EXCEPTION_LEVEL)
set mode $::env(EXCEPTION_MODE)
set build $::env(EXCEPTION_BUILD)
set spef $::env(EXCEPTION_SPEF)
set sdc $::env(EXCEPTION_SDC)
set out $::env(EXCEPTION_OUT)
file mkdir [file dirname $out]
puts "exceptions: $level in $mode mode"

# Check the inputs
foreach file [concat $::env(EXCEPTION_LIBS) $build/final.v $spef $sdc] {
    if {![file readable $file]} { error "exceptions: cannot read $file" }
}

# Read the cells, the routed netlist and its parasitics
foreach lib $::env(EXCEPTION_LIBS) { read_liberty $lib }
read_verilog $build/final.v
link_design $level
read_spef $spef
puts "exceptions: linked $level with [llength [get_cells *]] cells"

proc sdc_line {} {
    for {set frame [info frame]} {$frame > 0} {incr frame -1} {
        set info [info frame $frame]
        if {[dict get $info type] eq "source" && [file normalize [dict get $info file]] eq [file normalize $::sdc]} {
            return "[file tail $::sdc]:[dict get $info line]"
        }
    }
    return "[file tail $::sdc]:?"
}

# Record the path exceptions with their lines and hold them back, so that
# the same-clock paths can be timed without them first
set held {set_false_path set_max_delay set_min_delay set_multicycle_path}
set calls {}
foreach command $held {
    rename ::$command ::held_$command
    proc ::$command {args} "lappend ::calls \[list $command \[sdc_line\] \$args\]"
}
set cases {}
rename ::set_case_analysis ::held_set_case_analysis
proc ::set_case_analysis {value objects} {
    lappend ::cases [list [sdc_line] $value $objects]
    held_set_case_analysis $value $objects
}

# Refuse the commands that the report cannot cover
set refused {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense}
foreach command $refused {
    rename ::$command ::held_$command
    proc ::$command {args} "error \"exceptions: \[sdc_line\] $command is not covered by this report\""
}

# Read the constraints as sign-off does, with the tree built. They are
# sourced inside a proc so that their variables cannot overwrite these.
proc read_constraints {file} { source $file }
set ::env(MRC_MODE) $mode
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach command [concat $held $refused set_case_analysis] {
    rename ::$command {}
    rename ::held_$command ::$command
}
puts "exceptions: [llength $calls] path exceptions held back, [llength $cases] case analyses"

proc ends {side args} {
    find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args
}

proc name {object} {
    if {$object in {NULL {}}} { return "" }
    get_full_name $object
}

proc endpoints {ends} {
    lsort -unique [lmap end $ends { name [$end pin] }]
}

# Name the clocks, pins and ports of a recorded call
proc words {arguments} {
    lmap word $arguments {
        if {[regexp {^_[0-9a-f]+_p_(Clock|Pin|Port|Instance)( |$)} $word -> kind]} {
            set word [lmap object $word { expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
            if {[llength $word] > 4} { set word "[lrange $word 0 3] ... ([llength $word])" }
            set word "{$word}"
        }
        set word
    }
}

# Fold the bits and repeated instances of an endpoint into its class
proc class {pin} {
    regsub -all {\[[0-9]+\]} $pin {[*]} class
    if {![regexp {^(.*)/([^/]+)$} $class -> instance port]} { return $class }
    set path [split $instance .]
    if {![string match u_* [lindex $path end]]} { set path [lrange $path 0 end-1] }
    if {![llength $path]} { set path [list $::level] }
    regsub -all {([a-z])[0-9]+(\.|$)} [join $path .] {\1*\2} instance
    return $instance/$port
}

set report [open $out.txt w]
set listing [open $out.tsv w]
puts $report "Timing exceptions of $level in $mode mode"
puts $report "netlist $build/final.v, parasitics $spef, constraints $sdc"

# Count pins by class, and list them
proc counted {pins what} {
    set classes {}
    foreach pin $pins { dict incr classes [class $pin] }
    puts $::report "  [llength $pins] $what"
    foreach class [lsort [dict keys $classes]] {
        puts $::report [format "  %6d  %s" [dict get $classes $class] $class]
    }
}

proc listed {what pins} {
    foreach pin $pins { puts $::listing "$::mode\t$what\t$pin" }
}

# Time every check of a clock against a path from a register of the same
# clock, with its slack and whether a delay bound replaces the period
proc inside {} {
    set found {}
    foreach clock [all_clocks] {
        set starts [all_registers -clock $clock -clock_pins]
        if {![llength $starts]} continue
        foreach side {max min} {
            foreach end [ends $side -from $starts -to $clock] {
                if {[name [get_property $end startpoint_clock]] ne [get_name $clock]} continue
                set key [list [get_name $clock] $side [$end check_role] [name [$end pin]]]
                dict set found $key [list [sta::time_sta_ui [$end slack]] [$end is_path_delay]]
            }
        }
    }
    return $found
}

# Time the same-clock register paths before any exception
set before [inside]
dict for {key value} $before { listed "inside [lrange $key 0 2]" [lindex $key end] }
puts "exceptions: [dict size $before] same-clock register checks before the exceptions"

# Delay bounds cut no path, but they time the unclocked reset ports, so
# they go in before the exceptions are covered
foreach call $calls {
    lassign $call command line arguments
    if {$command in {set_max_delay set_min_delay}} { $command {*}$arguments }
}

# Cover each exception on the side it applies to, and look for a path
# from a register of the capturing clock under it
set faults {}
set total 0
foreach call $calls {
    lassign $call command line arguments
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} { lappend filter $word [lindex $arguments [incr at]] }
    }
    set side min_max
    if {$command eq "set_max_delay" || "-setup" in $arguments} { set side max }
    if {$command eq "set_min_delay" || "-hold" in $arguments} { set side min }
    set pins {}
    foreach end [ends $side {*}$filter] {
        set pin [name [$end pin]]
        set start [get_property $end startpoint]
        set launch [name [get_property $end startpoint_clock]]
        if {![$start is_top_level_port] && $launch ne "" && $launch eq [name [$end target_clk]]} {
            dict set faults "$line $command: [name $start] to $pin inside $launch" 1
        }
        dict set pins $pin 1
    }
    incr total [dict size $pins]
    puts $report "\n$line $command [join [words $arguments]]"
    counted [dict keys $pins] "endpoints ($side)"
    listed "$line $command" [dict keys $pins]
    puts "exceptions: $line $command covers [dict size $pins] endpoints"
}

# Apply the other exceptions and time the same paths again
foreach call $calls {
    lassign $call command line arguments
    if {$command ni {set_max_delay set_min_delay}} { $command {*}$arguments }
}
set after [inside]
puts "exceptions: [dict size $after] same-clock register checks after the exceptions"

# Compare check by check. Timing the same paths again can move a slack by
# some tens of femtoseconds (35 fs seen in shift mode), so a change counts
# from 1 ps on, far below what any exception would move.
set changed {}
dict for {key value} $before {
    lassign $value slack
    if {![dict exists $after $key]} {
        lappend changed "[join $key] is no longer timed"
        continue
    }
    lassign [dict get $after $key] late bounded
    if {$bounded || abs($late - $slack) > 0.001} { lappend changed "[join $key] slack $slack becomes $late" }
}
dict for {key value} $after {
    if {![dict exists $before $key]} { lappend changed "[join $key] is timed only with the exceptions" }
}

# Free each case analysis in turn. The paths from its pins and the
# endpoints timed only without it are the ones that it leaves out.
set timed {}
foreach pin [endpoints [ends max]] { dict set timed $pin 1 }
foreach case $cases {
    lassign $case line value objects
    unset_case_analysis $objects
    puts $report "\n$line set_case_analysis $value [join [words [list $objects]]]"
    set reached [endpoints [ends max -from $objects]]
    counted $reached "endpoints on paths from it"
    listed "$line set_case_analysis from" $reached
    set untimed [lmap pin [endpoints [ends max]] { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
    counted $untimed "endpoints timed only without it"
    listed "$line set_case_analysis untimed" $untimed
    set blocked [lmap key [dict keys [inside]] { expr {[dict exists $after $key] ? [continue] : [join $key]} }]
    counted [lmap key $blocked { lindex $key end }] "same-clock register checks timed only without it"
    listed "$line set_case_analysis inside" [lmap key $blocked { lindex $key end }]
    set_case_analysis $value $objects
    puts "exceptions: $line set_case_analysis $value freed and set again"
}

# Count the same-clock checks by clock and kind
puts $report "\nSame-clock register checks"
set counts {}
set worst {}
dict for {key value} $before {
    set kind [lrange $key 0 2]
    set slack [lindex $value 0]
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
}
foreach kind [lsort [dict keys $counts]] {
    puts $report [format "  %-8s %-3s %-20s %6d checks, worst slack %.3f ns" {*}$kind [dict get $counts $kind] [dict get $worst $kind]]
}
set faults [dict keys $faults]
puts $report "  [dict size $before] checks, [llength $changed] changed by the exceptions, [llength $faults] paths under an exception"
foreach line [concat $faults $changed] { puts $report "  $line" }

# Give one summary line for the caller
set verdict [expr {[llength $faults] || [llength $changed] ? "FAIL" : "PASS"}]
set lines [llength [lsort -unique [lmap call $calls { lindex $call 1 }]]]
set summary [format "%s %s %s: %d path exceptions in %d calls over %d endpoints, %d same-clock register checks, %d excepted, %d changed" \
    $verdict $level $mode $lines [llength $calls] $total [dict size $before] [llength $faults] [llength $changed]]
puts $report "\n$summary"
close $report
close $listing
puts "exceptions: $summary"
if {$verdict ne "PASS"} { exit 1 }
