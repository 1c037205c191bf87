# mrc_top_deep floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/mrc_top_deep/setup.tcl

read_views [list $partition_lef]
load_netlist
read_constraints

# Partition outline from its abstract
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [to_um [$partition getWidth]]
set partition_height [to_um [$partition getHeight]]

# Size the spine for the top's cells and SRAMs, at least high enough for
# the stacked SRAMs with rows above and below them. The centre channel is
# the widest on the site grid within the plan's most, and the core ends on
# a row.
set keepout_x [snap_up $edge_keepout $site_width]
set keepout_y [snap_up $edge_keepout $row_height]
set channel [snap_down $centre_channel $site_width]
set spine_width [expr {2 * $partition_width + $channel}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [to_um [$sram getWidth]]
set sram_height [to_um [$sram getHeight]]
set stack_height [expr {2 * $sram_height + $sram_channel}]
lassign [instance_areas] cell_area macro_areas
set spine_area [expr {($cell_area + [dict get $macro_areas $sram_master]) / $utilization}]
set spine_height [expr {max($spine_area / $spine_width, $stack_height + 2 * $sram_rows)}]
set spine_height [expr {[snap_up [expr {2 * $partition_height + $spine_height}] $row_height] - 2 * $partition_height}]
set die_width [expr {$spine_width + 2 * $keepout_x}]
set die_height [expr {2 * $partition_height + $spine_height + 2 * $keepout_y}]
set east_margin $keepout_x
set start [expr {($cell_area + [dict get $macro_areas $sram_master]) / ($spine_width * $spine_height)}]
stage_log [format "partition %.2f x %.2f um, spine %.2f x %.2f um at %.3f, die %.2f x %.2f um" \
    $partition_width $partition_height $spine_width $spine_height $start $die_width $die_height]
stage_log [format "centre channel %.2f um, margins %.2f um west and %.2f um east" $channel $keepout_x $east_margin]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $keepout_x $keepout_y [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}]]
make_routing_tracks

# Place the partitions, pins towards the spine
set spine_south [expr {$keepout_y + $partition_height}]
set spine_north [expr {$spine_south + $spine_height}]
set column_x [dict create west $keepout_x east [expr {$keepout_x + $partition_width + $channel}]]
set row_y [dict create south $keepout_y north $spine_north]
foreach {name row column orient} $partitions {
    place_macro -macro_name $name -location [list [dict get $column_x $column] [dict get $row_y $row]] -orientation $orient -exact
    [[top_block] findInst $name] setPlacementStatus FIRM
}

# Keep the centre channels free of cells
set channel_west [expr {$keepout_x + $partition_width}]
set channel_east [expr {$channel_west + $channel}]
create_blockage -region [list $channel_west $keepout_y $channel_east $spine_south]
create_blockage -region [list $channel_west $spine_north $channel_east [expr {$die_height - $keepout_y}]]

# Stack the output buffer's SRAMs at the east end of the spine, next to the
# decoder port, with their pin edges facing across a channel for the
# buffer's registers. The middle of the spine stays free for the logic that
# the four partitions share.
set srams [instances_of $sram_master]
set spine_east [expr {$keepout_x + $spine_width}]
set sram_x [snap_grid [expr {$spine_east - $sram_east_margin - $sram_width}]]
set spine_middle [expr {$spine_south + $spine_height / 2}]
set upper_y [snap_grid [expr {$spine_middle + $sram_channel / 2}]]
set lower_y [snap_grid [expr {$spine_middle - $sram_channel / 2 - $sram_height}]]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x $lower_y] -orientation MX -exact
foreach inst $srams { $inst setPlacementStatus FIRM }

# Keep Metal1 wires half a micron off the SRAMs' edges. Their wide Metal1 at
# the boundary needs 0.22 um of space (rule M1.e), more than the router
# keeps from their abstract, and a first routing broke it three times.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {round(0.5 * [dbu])}]
foreach inst $srams {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach {a b c d} [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0 \
                            [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}] \
                            [expr {$x0 - $band}] $y0 $x0 $y1 \
                            $x1 $y0 [expr {$x1 + $band}] $y1] {
        odb::dbObstruction_create [top_block] $metal1 $a $b $c $d
    }
}
stage_log [format "SRAMs stacked at x %.2f um, %.2f um of rows above and below" $sram_x \
    [expr {($spine_height - $stack_height) / 2}]]
cut_rows -halo_width_x [expr {max($partition_halo, $sram_halo)}] -halo_width_y [expr {max($partition_halo, $sram_halo)}] -row_min_width 10

# Pins by the base's rules: the clock in the middle of the north edge above
# the centre channel, the other clocks, resets and register port within
# reach of it, ADC, scan and test_mode on the west of the spine and the
# decoder port on its east
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports_matching $north_pins] clk_core] \
    -region top:[format %.2f [expr {$middle - $north_reach}]]-[format %.2f [expr {$middle + $north_reach}]]
set_io_pin_constraint -pin_names [ports_matching $west_pins] \
    -region left:[format %.2f $spine_south]-[format %.2f $spine_north]
set_io_pin_constraint -pin_names [ports_matching $east_pins] \
    -region right:[format %.2f $spine_south]-[format %.2f $spine_north]
place_pin -pin_name clk_core -layer [lindex $pin_layers_v end] -location [list [snap_down $middle $site_width] $die_height] \
    -force_to_die_boundary
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# Swap in the scan flops, and hold the revision cells for the spare step
scan_swap $scan_skip
hold_revision_cells $revision_cells $revision_bits

set out [open $build/reports/floorplan.txt w]
puts $out [format "partition_um %.2f %.2f" $partition_width $partition_height]
puts $out [format "die_um %.2f %.2f" $die_width $die_height]
puts $out [format "spine_um %.2f %.2f %.2f %.2f" $keepout_x $spine_south $spine_east $spine_north]
puts $out [format "channel_um %.2f %.2f" $channel_west $channel_east]
puts $out [format "cell_area_um2 %.1f" $cell_area]
close $out
save_stage 1_floorplan
