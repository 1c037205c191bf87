# Worst setup path of each path class

set level $::env(CLASS_LEVEL)
set build $::env(CLASS_BUILD)
set out $::env(CLASS_OUT)
set stage final
if {[info exists ::env(CLASS_STAGE)]} { set stage $::env(CLASS_STAGE) }
puts "path classes: $level, $stage netlist in $build, slow corner, func"

# Read the slow cells, the netlist and its parasitics
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
if {$level eq "mrc_top"} { read_liberty $build/mrc_channel/mrc_channel_slow.lib }
if {$level eq "mrc_top_deep"} { read_liberty $build/mrc_channel_deep/mrc_channel_deep_slow.lib }
read_verilog $build/$level/$stage.v
link_design $level
if {[file exists $build/$level/${stage}_slow.spef]} {
    read_spef $build/$level/${stage}_slow.spef
} else {
    puts "path classes: no parasitics for $stage, wires are estimated as zero"
}
set ::env(MRC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Classes in order: a path takes the first whose start and end patterns match
set classes(mrc_channel) {
    {reset recovery}           {^rst_n$}                  {RESET_B$}
    {reset to clock gates}     {^rst_n$}                  {_gate\.u_cell}
    {ports to clock gates}     {^[a-z_]+(\[\d+\])?$}      {_gate\.u_cell}
    {ports to registers}       {^[a-z_]+(\[\d+\])?$}      {.}
    {SRAM reads}               {u_sram|bank}              {.}
    {SRAM inputs}              {.}                        {u_sram|bank.*/(B|A)_}
    {to the ports}             {.}                        {^[a-z_]+(\[\d+\])?$}
    {weight products}          {.}                        {u_weight_multiply}
    {table from the NCO}       {u_nco|u_sincos}           {.}
    {loop filter}              {.}                        {u_loop_filter}
    {phase detector}           {.}                        {u_phase_detector}
    {rotator}                  {.}                        {u_rotator}
    {accumulators}             {.}                        {u_accumulators|u_window_sum}
    {alignment buffer}         {.}                        {u_align_buffer}
    {other}                    {.}                        {.}
}
set classes(mrc_top) {
    {reset ports}              {^rst_}                    {.}
    {ADC inputs}               {^adc}                     {.}
    {scan ports}               {^scan_|^test_mode}        {.}
    {to the scan outputs}      {.}                        {^scan_out}
    {other ports}              {^[a-z_]+(\[\d+\])?$}      {.}
    {to the ports}             {.}                        {^[a-z_]+(\[\d+\])?$}
    {into the partitions}      {.}                        {^u_channel\d/}
    {from the partitions}      {^u_channel\d/}            {.}
    {reset trees}              {u_reset_}                 {RESET_B$}
    {to clock gates}           {.}                        {_gate\.u_cell|u_cell/GATE}
    {SRAM reads}               {u_sram|bank|RM_IHP}       {.}
    {SRAM inputs}              {.}                        {u_sram|bank.*/(B|A)_}
    {combiner}                 {.}                        {u_combiner}
    {register file reads}      {.}                        {u_register_file\.access_rdata}
    {register file writes}     {.}                        {u_register_file|u_register_port}
    {correlator}               {.}                        {u_correlator}
    {weight engine}            {.}                        {u_weight_engine|u_divider|u_multiplier}
    {acquisition}              {.}                        {u_acquisition}
    {output buffer}            {.}                        {u_output_buffer}
    {other}                    {.}                        {.}
}

# The derivative's levels share the base's classes
set classes(mrc_channel_deep) $classes(mrc_channel)
set classes(mrc_top_deep) $classes(mrc_top)

# Collect the worst path of each endpoint below the threshold
set threshold 2.0
if {[info exists ::env(CLASS_THRESHOLD)]} { set threshold $::env(CLASS_THRESHOLD) }
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $threshold -sort_by_slack]
puts "path classes: [llength $paths] endpoints within $threshold ns"

set worst {}
set count {}
set failing {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach {name start_pattern end_pattern} $classes($level) {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} { break }
    }
    dict incr count $name
    if {$slack < 0} { dict incr failing $name }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $start $end]
    }
}

# One line per class, worst first
set report [open $out w]
puts $report [format "%-24s %8s %9s %8s  %s" class slack endpoints failing "worst path"]
set rows {}
dict for {name entry} $worst { lappend rows [list $name {*}$entry] }
foreach row [lsort -real -index 1 $rows] {
    lassign $row name slack start end
    set fails [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    puts $report [format "%-24s %8.3f %9d %8d  %s -> %s" $name $slack [dict get $count $name] $fails $start $end]
}
close $report
puts "path classes: [dict size $worst] classes written to $out"
