# Hand-off timing view of a routed level

source flow/lib/common.tcl
source flow/lib/backend_common.tcl

set mode $::env(MRC_MODE)
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_OUT)
set name [file rootname [file tail $view]]

# Load only this corner's libraries and wires, since a second corner in the
# session would give the fast view the slow delays
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $build/6_final.odb

# Drop the driving cells, which would count the port driver into every arc
set source [open constraints/$level.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set sdc [file rootname $view].in.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out

# Time the routed tree with the corner's extraction
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

report_checks -path_delay min_max -group_path_count 2 > [file rootname $view].timing.txt
write_timing_model -library_name $name $view
stage_log "wrote $view in $mode mode at the $corner corner"
