# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partition build/mrc_channel
set top build/mrc_top
# Another product's levels where the caller names them
if {[info exists ::env(FLAT_PARTITION)]} { set partition build/$::env(FLAT_PARTITION) }
if {[info exists ::env(FLAT_TOP)]} { set top build/$::env(FLAT_TOP) }
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir [file dirname $out]
puts "flat: $mode mode at the $corner corner"

# Read the cells, both levels' final netlists and their parasitics
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $partition/final.v
read_verilog $top/final.v
link_design [file tail $top]
read_spef $top/final_$corner.spef
foreach instance $partitions {
    read_spef -path $instance $partition/final_$corner.spef
}
puts "flat: linked mrc_top with [llength $partitions] partitions"

# Read the top's constraints with the tree built
set ::env(MRC_MODE) $mode
set ::clock_tree_built 1
set sdc constraints/[file tail $top].sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# The derivative partition's SRAM reads take two cycles, as its own
# constraints say; the top's constraints can't name its inner pins
if {[file tail $partition] eq "mrc_channel_deep"} {
    foreach instance $partitions {
        set bank_clocks [get_pins $instance/u_align_buffer.u_bank*.u_macro/B_CLK]
        set read_words [get_cells [list $instance/u_align_buffer.read_word0* $instance/u_align_buffer.read_word1*]]
        set_multicycle_path -setup 2 -from $bank_clocks -to $read_words
        set_multicycle_path -hold 1 -from $bank_clocks -to $read_words
    }
    puts "flat: two-cycle SRAM reads in [llength $partitions] partitions"
}

# Report the worst paths, then one summary line for the caller
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt
report_parasitic_annotation >> $out.txt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [open $out.summary w]
puts $summary [format "%s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup $setup_tns $hold $hold_tns]
close $summary

# The port behind a clock pin, through buffers and clock gates
proc clock_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set port [get_ports -quiet -of_objects $net]
        if {$port ne ""} { return [get_full_name $port] }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set cell [get_cells -of_objects $driver]
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} { set pin [get_pins -quiet [get_full_name $cell]/A] }
        if {$pin eq ""} { return "" }
    }
    return ""
}

# Clock arrival at every register and macro clock pin, for the clock report.
# A macro lists each clock pin under every clock of the macro, so a pin under
# several clocks is given the clock port that drives it.
if {[info exists ::env(FLAT_CLOCKS)]} {
    set clocks_of {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            dict lappend clocks_of [get_full_name $pin] [get_name $clock]
        }
    }
    set arrivals [open $::env(FLAT_CLOCKS) w]
    dict for {name clocks} $clocks_of {
        set pin [get_pins $name]
        if {[llength $clocks] > 1} {
            set source [clock_source $pin]
            set clocks [lmap clock $clocks { expr {$clock eq $source ? $clock : [continue]} }]
        }
        foreach clock $clocks {
            puts $arrivals [format "%s\t%s\t%.4f\t%.4f" $name $clock \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    # The partition's clock pin is timed at the cells that its port net feeds
    foreach instance $partitions {
        set late 0.0
        set early 1e9
        set loads [get_pins -quiet -of_objects [get_nets $instance/clk_core] -filter "direction == input"]
        if {$loads eq ""} { error "flat: no cell behind $instance/clk_core" }
        foreach pin $loads {
            set late [expr {max($late, [get_property $pin arrival_max_rise])}]
            set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        }
        puts $arrivals [format "%s\t%s\t%.4f\t%.4f" $instance/clk_core clk_core $late $early]
    }
    close $arrivals
}
puts "flat: [format {setup %.3f ns, hold %.3f ns} $setup $hold]"
