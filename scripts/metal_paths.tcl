# Timing of the paths through the used spare cells

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partition build/mrc_channel
set top build/mrc_top
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir [file dirname $out]
puts "metal paths: $mode mode at the $corner corner"

# Read both levels flat, as flat timing does
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $partition/final.v
read_verilog $top/final.v
link_design mrc_top
read_spef $top/final_$corner.spef
foreach instance $partitions {
    read_spef -path $instance $partition/final_$corner.spef
}
set ::env(MRC_MODE) $mode
set ::clock_tree_built 1
set sdc constraints/mrc_top.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the used cells from the record
set used {}
set record [open $::env(USED_SPARES)]
foreach line [split [read $record] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 3 || [string match #* $line] || [lindex $fields 0] eq "instance"} continue
    lappend used [lindex $fields 0] [lindex $fields 2]
}
close $record
if {[llength $used] == 0} { error "metal paths: no used cell in $::env(USED_SPARES)" }

# Report the worst setup and hold path through each used cell's output,
# and into the flag's own pins
set table [open $out.tsv w]
puts $table "instance\tterm\tpin\tsetup_ns\thold_ns"
file delete -force $out.txt
foreach {instance term} $used {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} { error "metal paths: no cell $instance in the netlist" }
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_pins -quiet $instance/CLK] ne ""} {
        set pins [concat $pins [get_pins -of_objects $cell -filter "direction == input && name != CLK"]]
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $table [format "%s\t%s\t%s\t%s\t%s" $instance $term [get_property $pin lib_pin_name] $setup $hold]
        report_checks -through $pin -path_delay max -format full_clock_expanded >> $out.txt
        report_checks -through $pin -path_delay min -format full_clock_expanded >> $out.txt
    }
}
close $table
puts "metal paths: wrote $out.tsv"
