# Partition port budgets measured in flat timing

set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set partition build/mrc_channel
set top build/mrc_top
# Another product's levels where the caller names them
if {[info exists ::env(BUDGET_PARTITION)]} { set partition build/$::env(BUDGET_PARTITION) }
if {[info exists ::env(BUDGET_TOP)]} { set top build/$::env(BUDGET_TOP) }
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
puts "port budgets: func mode at the $corner corner"

# Read both levels' final netlists and parasitics
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }
read_verilog $partition/final.v
read_verilog $top/final.v
link_design [file tail $top]
read_spef $top/final_$corner.spef
foreach instance $partitions {
    read_spef -path $instance $partition/final_$corner.spef
}
set ::env(MRC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/[file tail $top].sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set uncertainty 0.22
set hold_uncertainty 0.05

# Mean clock arrival at each partition's registers, midway between early and late
proc mean_arrival {instance} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match "$instance/*" $name]} continue
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {!$count} { error "port budgets: no registers in $instance" }
    return [expr {$sum / $count}]
}

proc worst {values side} {
    set values [lsearch -all -inline -not -exact $values INF]
    set values [lsearch -all -inline -not -exact $values -INF]
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$side {*}$values]
}

# Time outside each port, against the mean arrival: an input's latest and
# earliest arrival, and the time an output's path needs beyond the pin
set report [open $out w]
puts $report "instance\tport\tdirection\tmean_arrival\toutside_max\toutside_min"
foreach instance $partitions {
    set mean [mean_arrival $instance]
    puts "port budgets: $instance registers at [format %.3f $mean] ns"
    foreach pin [get_pins $instance/*] {
        set port [get_name $pin]
        if {$port eq "clk_core"} continue
        set direction [get_property $pin direction]

        # Time the leaf pins inside the partition on the port's net: an
        # input's loads, an output's driver
        set inside {}
        foreach leaf [get_pins -quiet -of_objects [get_nets $instance/$port]] {
            set leaf_direction [get_property $leaf direction]
            if {![string match "$instance/*" [get_full_name $leaf]]} continue
            if {($direction eq "input") == ($leaf_direction eq "input")} { lappend inside $leaf }
        }
        set late_arrival [worst [concat {*}[lmap leaf $inside {
            list [get_property $leaf arrival_max_rise] [get_property $leaf arrival_max_fall] }]] max]
        set early_arrival [worst [concat {*}[lmap leaf $inside {
            list [get_property $leaf arrival_min_rise] [get_property $leaf arrival_min_fall] }]] min]
        set late_slack [worst [lmap leaf $inside { get_property $leaf slack_max }] min]
        set early_slack [worst [lmap leaf $inside { get_property $leaf slack_min }] min]
        if {$late_arrival eq "" || $late_slack eq ""} {
            puts $report [format "%s\t%s\t%s\t%.3f\tuntimed\tuntimed" $instance $port $direction $mean]
            continue
        }
        if {$direction eq "input"} {
            set outside_max [expr {$late_arrival - $mean}]
            set outside_min [expr {$early_arrival - $mean}]
        } else {
            # required = arrival + slack at the pin, for the worst path through it
            set required [expr {$late_arrival + $late_slack}]
            set outside_max [expr {$mean + [get_property [get_clocks clk_core] period] - $uncertainty - $required}]
            set hold_required [expr {$early_arrival - $early_slack}]
            set outside_min [expr {$mean + $hold_uncertainty - $hold_required}]
        }
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $instance $port $direction $mean $outside_max $outside_min]
    }
}
close $report
puts "port budgets: written to $out"
