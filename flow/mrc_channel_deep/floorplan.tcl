# mrc_channel_deep floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/mrc_channel_deep/setup.tcl

read_views
load_netlist
read_constraints

# Size a 2:1 core for the starting utilization of cells and SRAMs: the
# width rounded up to the site, the height to the nearest row
lassign [instance_areas] cell_area macro_areas
set macro_area [sum_values $macro_areas]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($aspect * $core_area)}] $site_width]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
stage_log [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $start]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# Place the SRAM strip along the north edge: side by side when the core is
# long enough, else stacked at the west end with their pin edges facing
set srams [instances_of $sram_master]
if {[llength $srams] != 2} { error "floorplan: [llength $srams] instances of $sram_master, not 2" }
set sram_width [to_um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [to_um [[[lindex $srams 0] getMaster] getHeight]]
set side_by_side_width [expr {2 * $sram_width + $sram_gap + 2 * $sram_end}]
set north [expr {$margin_y + $core_height}]
set west [snap_grid [expr {$margin_x + $sram_end}]]
set upper_y [snap_grid [expr {$north - $sram_height}]]
if {$core_width >= $side_by_side_width} {
    set arrangement side_by_side
    place_macro -macro_name [[lindex $srams 0] getName] -location [list $west $upper_y] -orientation R0 -exact
    place_macro -macro_name [[lindex $srams 1] getName] \
        -location [list [snap_grid [expr {$west + $sram_width + $sram_gap}]] $upper_y] -orientation R0 -exact
} else {
    set arrangement stacked
    set lower_y [snap_grid [expr {$upper_y - $sram_channel - $sram_height}]]
    place_macro -macro_name [[lindex $srams 0] getName] -location [list $west $upper_y] -orientation R0 -exact
    place_macro -macro_name [[lindex $srams 1] getName] -location [list $west $lower_y] -orientation MX -exact
}
foreach sram $srams { $sram setPlacementStatus FIRM }
stage_log "SRAM banks $arrangement (side by side needs a core of [format %.2f $side_by_side_width] um)"
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 10

# Pins by the base's rules: ADC and scan in the west quarter, the clock in
# the middle of the south edge, the top interface within reach of it
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching $west_pins] \
    -region bottom:[format %.2f $margin_x]-[format %.2f [expr {$die_width / 4}]]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports_matching $middle_pins] clk_core] \
    -region bottom:[format %.2f [expr {$middle - $middle_reach}]]-[format %.2f [expr {$middle + $middle_reach}]]
place_pin -pin_name clk_core -layer $pin_layer_v -location [list [snap_down $middle $site_width] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# Swap in the scan flops
scan_swap $scan_skip

set out [open $build/reports/floorplan.txt w]
puts $out "arrangement $arrangement"
puts $out [format "core_um %.2f %.2f" $core_width $core_height]
puts $out [format "die_um %.2f %.2f" $die_width $die_height]
puts $out [format "synth_area_um2 %.1f %.1f" $cell_area $macro_area]
close $out
save_stage 1_floorplan
