# Timing view of a routed partition at one corner

source flow/lib/common.tcl
source flow/lib/backend_common.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $build/6_final.odb

# Read the constraints without their driving cells, which would otherwise
# count the slow library's port driver into every arc of the view
set views $build/views
file mkdir $views
set source [open constraints/$level.sdc]
set text [read $source]
close $source
set out [open $views/$level.sdc w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell} $line]} { puts $out $line }
}
close $out

set ::clock_tree_built 1
read_sdc $views/$level.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

report_checks -path_delay min_max -group_path_count 2 > $build/reports/view_$corner.txt

# Record the mean latency from the clock pin, which the top aligns its own sinks with
set out [open $build/reports/clock_latency_$corner.txt w]
puts $out [format %.4f [mean_clock_arrival clk_core]]
close $out
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
stage_log "wrote $build/${level}_$corner.lib"
