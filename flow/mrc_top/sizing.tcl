# mrc_top area at the largest correlator

source flow/lib/common.tcl
source flow/mrc_top/setup.tcl

read_views [list $partition_lef]
load_netlist

lassign [instance_areas] cell_area macro_areas
set out [open $build/area.txt w]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "sram_area_um2 %.1f" [dict get $macro_areas $sram_master]]
close $out
stage_log [format "top at its largest correlator: cells %.0f um2" $cell_area]
