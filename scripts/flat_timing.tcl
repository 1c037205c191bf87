# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partition build/mrc_channel
set top build/mrc_top
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir [file dirname $out]
puts "flat: $mode mode at the $corner corner"

# Read the cells, both levels' final netlists and their parasitics
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $partition/final.v
read_verilog $top/final.v
link_design mrc_top
read_spef $top/final.spef
foreach instance $partitions {
    read_spef -path $instance $partition/final.spef
}
puts "flat: linked mrc_top with [llength $partitions] partitions"

# Read the top's constraints with the tree built
set ::env(MRC_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/mrc_top.sdc
set_propagated_clock [all_clocks]

# Report the worst paths, then one summary line for the caller
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.txt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [open $out.summary w]
puts $summary [format "%s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup $setup_tns $hold $hold_tns]
close $summary

# Clock arrival at every register and macro clock pin, for the clock report
if {[info exists ::env(FLAT_CLOCKS)]} {
    set arrivals [open $::env(FLAT_CLOCKS) w]
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            puts $arrivals [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [get_name $clock] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    foreach instance $partitions {
        set pin [get_pins $instance/clk_core]
        puts $arrivals [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] clk_core \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $arrivals
}
puts "flat: [format {setup %.3f ns, hold %.3f ns} $setup $hold]"
