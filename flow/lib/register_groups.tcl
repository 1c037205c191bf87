# Registers at the SRAM pins and clock-gate groups

source flow/lib/clock_tree.tcl

# Trace at most this many cells between a register and an SRAM pin, not
# counting buffers and inverters, and skip a pin whose cone holds more
# registers than the limit, since logic and not a register drives it
set sram_register_depth 2
set sram_register_fanin 4

# Room between an SRAM's pin edge and its registers, and how many rows
# from its target a fixed cell may be put
set sram_register_clearance 6.0
set place_near_rows 10

# Where set, a register on an SRAM input is fixed only if it drives nothing
# else, since fixing one that also feeds logic stretches that logic's paths
set sram_register_pins_only 0

# Share of a gate group's region that its own cells fill. The legalizer
# keeps every other cell out of a region, clock buffers too, so only groups
# of up to gate_group_limit registers get one: a larger group spreads over
# its logic anyway, and a fence around it would push that logic away.
set gate_group_fill 0.5
set gate_group_limit 64
set gate_group_side 30.0

proc is_through_cell {inst} {
    expr {[clock_cell_kind [$inst getMaster]] in {buffer inverter}}
}

proc data_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }
}

# Registers that drive an input pin, or capture an output pin, within the
# depth limit
proc pin_registers {iterm} {
    set found {}
    set seen {}
    set queue [list [$iterm getNet] 0]
    set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            set io [$other getIoType]
            if {$forward ? $io ne "INPUT" : $io ne "OUTPUT"} continue
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                if {$forward && [[$other getMTerm] getSigType] eq "CLOCK"} continue
                dict set found [$inst getName] $inst
                continue
            }
            set next [expr {[is_through_cell $inst] ? $depth : $depth + 1}]
            if {$next > $::sram_register_depth} continue
            if {$forward} {
                set out [output_iterm $inst]
                if {$out ne "NULL"} { lappend queue [$out getNet] $next }
            } else {
                foreach input [data_inputs $inst] { lappend queue [$input getNet] $next }
            }
        }
    }
    dict values $found
}

proc sram_pin_kind {name} {
    switch -glob $name {
        *ADDR* { return address }
        *DIN* { return write_data }
        *DOUT* { return read_data }
        *CLK* - *BIST* - *DLY* - *BM* { return {} }
        default { return control }
    }
}

# The register that drives a register's data pin through buffers alone
proc data_source {register} {
    set iterm [$register findITerm D]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [net_driver_inst [$iterm getNet]]
        if {$driver eq "NULL"} { return NULL }
        if {[is_register $driver]} { return $driver }
        if {![is_through_cell $driver]} { return NULL }
        set iterm [lindex [data_inputs $driver] 0]
    }
    return NULL
}

# A register that takes its data from another clock's register, or from
# a register that does, is a synchronizer stage and stays with its chain
proc is_synchronizer {register clocks} {
    if {![dict exists $clocks [$register getName]]} { return 0 }
    set own [dict get $clocks [$register getName]]
    set source [data_source $register]
    foreach step {1 2} {
        if {$source eq "NULL"} { return 0 }
        if {[dict exists $clocks [$source getName]] && [dict get $clocks [$source getName]] ne $own} { return 1 }
        set source [data_source $source]
    }
    return 0
}

# Whether a register's output reaches SRAM pins alone, through buffers and
# inverters. The scan input that the chain will take is left out.
proc drives_only_srams {register} {
    set queue [list [[output_iterm $register] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "SCD"} continue
            if {![is_through_cell $inst]} { return 0 }
            set out [output_iterm $inst]
            if {$out ne "NULL"} { lappend queue [$out getNet] }
        }
    }
    return 1
}

# {register {kind {sram pins}}} for every SRAM of the level
proc sram_registers {} {
    set clocks [register_clocks]
    set registers {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            set kind [sram_pin_kind [[$iterm getMTerm] getName]]
            if {$kind eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set found [lmap register [pin_registers $iterm] { expr {[is_synchronizer $register $clocks] ? [continue] : $register} }]
            if {[llength $found] > $::sram_register_fanin} continue
            set pin_kind $kind
            foreach register $found {
                set pin_fixed [expr {!$::sram_register_pins_only || $pin_kind eq "read_data" || [drives_only_srams $register]}]
                set name [$register getName]
                if {![dict exists $registers $name]} { dict set registers $name [dict create inst $register kind $kind pins {} fixed 1] }
                dict with registers $name {
                    lappend pins $iterm
                    set fixed [expr {$fixed && $pin_fixed}]
                }
            }
        }
    }
    return $registers
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no shape for [iterm_name $iterm]" }
    list $x $y
}

# Target of a register: beside each of its pins, outside the SRAM, averaged
proc sram_register_target {pins} {
    set clearance [expr {round($::sram_register_clearance * [dbu])}]
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [iterm_point $iterm] x y
        lassign [inst_centre [$iterm getInst]] - middle
        lappend xs $x
        lappend ys [expr {$y < $middle ? $y - $clearance : $y + $clearance}]
    }
    list [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]
}

# Longest Manhattan way from a register to its SRAM pins, in um
proc sram_register_distance {register pins} {
    lassign [inst_centre $register] rx ry
    tcl::mathfunc::max {*}[lmap iterm $pins {
        lassign [iterm_point $iterm] x y
        to_um [expr {abs($x - $rx) + abs($y - $ry)}]
    }]
}

proc report_sram_registers {file} {
    set registers [sram_registers]
    set out [open $file w]
    puts $out [format "%-60s %-11s %-6s %5s %9s" register kind place pins "far um"]
    set kinds {}
    foreach name [lsort [dict keys $registers]] {
        dict with registers $name {}
        set distance [sram_register_distance $inst $pins]
        set place [expr {$fixed ? "fixed" : "free"}]
        dict lappend kinds "$kind, $place" $distance
        puts $out [format "%-60s %-11s %-6s %5d %9.1f" $name $kind $place [llength $pins] $distance]
    }
    set all {}
    foreach kind [lsort [dict keys $kinds]] {
        set values [dict get $kinds $kind]
        lappend all {*}$values
        set line [format "%s: %d registers, mean %.1f um, farthest %.1f um" $kind [llength $values] \
            [mean_of $values] [tcl::mathfunc::max {*}$values]]
        puts $out $line
        stage_log "SRAM registers, $line"
    }
    close $out
    return $all
}

# Free spans of each row, less the fixed cells in it
proc row_spans {} {
    set spans {}
    foreach row [[top_block] getRows] {
        set box [$row getBBox]
        dict set spans $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
    }
    foreach inst [[top_block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        occupy spans [$inst getBBox]
    }
    return $spans
}

proc occupy {spans_name box} {
    upvar $spans_name spans
    dict for {row span} $spans {
        lassign $span x0 y0 x1 y1 taken
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend taken [list [$box xMin] [$box xMax]]
        dict set spans $row [list $x0 $y0 $x1 $y1 [lsort -integer -index 0 $taken]]
    }
}

# Nearest free place in a row for a cell of the given width, or {}
proc row_place {span width target_x site} {
    lassign $span x0 y0 x1 y1 taken
    set best {}
    set start $x0
    foreach interval [concat $taken [list [list $x1 $x1]]] {
        lassign $interval from to
        set low [expr {$x0 + int(ceil(double($start - $x0) / $site)) * $site}]
        set high [expr {$x0 + int(floor(double($from - $width - $x0) / $site)) * $site}]
        if {$high >= $low} {
            set x [expr {$x0 + round(double($target_x - $width / 2 - $x0) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            if {$best eq "" || abs($x + $width / 2 - $target_x) < abs($best + $width / 2 - $target_x)} { set best $x }
        }
        set start [expr {max($start, $to)}]
    }
    return $best
}

# Fix each SRAM register at the nearest free row place to its target, the
# read side first, since the macro's clock-to-output leaves it the least
proc place_sram_registers {} {
    set registers [sram_registers]
    set ::free_spans [row_spans]
    set order {read_data address control write_data}
    set ranked [lsort -command [list apply {{order a b} {
        expr {[lsearch $order [lindex $a 1]] - [lsearch $order [lindex $b 1]]}
    }} $order] [lmap name [lsort [dict keys $registers]] {
        expr {[dict get $registers $name fixed] ? [list $name [dict get $registers $name kind]] : [continue]}
    }]]
    foreach entry $ranked {
        set name [lindex $entry 0]
        dict with registers $name {}
        place_near $inst {*}[sram_register_target $pins] FIRM
    }
    stage_log "fixed [llength $ranked] of [dict size $registers] registers beside their SRAM pins"
    return [lmap entry $ranked { lindex $entry 0 }]
}

# Place a cell with its centre nearest to a point, in a free row place,
# fixed if asked, and mark the row place taken
proc place_near {inst x y status} {
    upvar #0 free_spans spans
    set site [expr {round($::site_width * [dbu])}]
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row span} $spans {
        lassign $span x0 y0 x1 y1
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > $::place_near_rows * round($::row_height * [dbu])} continue
        set place [row_place $span $width $x $site]
        if {$place eq ""} continue
        set cost [expr {abs($place + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $place $y0] }
    }
    if {$best eq ""} { error "no row place for [$inst getName] near [to_um $x] [to_um $y] um" }
    lassign $best cost row place row_y
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus $status
    occupy spans [$inst getBBox]
}

proc overlap_area {box x0 y0 x1 y1} {
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}

# Free row area inside a box, less the fixed cells, in dbu squared
proc row_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [[top_block] getRows] { set area [expr {$area + [overlap_area [$row getBBox] $x0 $y0 $x1 $y1]}] }
    foreach inst [[top_block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set area [expr {$area - [overlap_area [$inst getBBox] $x0 $y0 $x1 $y1]}]
        }
    }
    return $area
}

# Square box around a point that holds the area in its rows, within the core
proc region_box {x y area} {
    set core [[top_block] getCoreArea]
    set half [expr {max(sqrt($area), $::gate_group_side * [dbu]) / 2}]
    while {1} {
        set x0 [expr {max([$core xMin], round($x - $half))}]
        set y0 [expr {max([$core yMin], round($y - $half))}]
        set x1 [expr {min([$core xMax], round($x + $half))}]
        set y1 [expr {min([$core yMax], round($y + $half))}]
        if {[row_area $x0 $y0 $x1 $y1] >= $area} { return [list $x0 $y0 $x1 $y1] }
        set half [expr {$half * 1.1}]
    }
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Each gate with the registers that its output clocks, unless fixed
proc gate_groups {} {
    set groups {}
    foreach gate [clock_gates] {
        set net [[clock_gate_pin $gate output] getNet]
        if {$net eq "NULL"} continue
        set members {}
        foreach {iterm branch} [dict get [clock_network $net] sinks] {
            set inst [$iterm getInst]
            if {[is_register $inst]} { lappend members $inst }
        }
        if {[llength $members]} { lappend groups [list $gate $members] }
    }
    return $groups
}

# Keep each gate with its registers: move the gate to their centre and
# give a small group a region around it. Groups whose regions would
# overlap share one.
proc group_clock_gates {} {
    centre_clock_gates
    set clusters {}
    foreach group [gate_groups] {
        lassign $group gate members
        if {[llength $members] > $::gate_group_limit} continue
        set cells [concat [list $gate] [lmap inst $members { expr {[$inst isFixed] ? [continue] : $inst} }]]

        # A gate whose registers are all or nearly all fixed is fixed
        # beside them, and its few free registers get no region, in which
        # the fixed cells would leave too little room
        if {[llength $cells] <= 8} {
            set ::free_spans [row_spans]
            place_near $gate {*}[inst_centre $gate] FIRM
            continue
        }
        lassign [inst_centre $gate] x y
        set area 0.0
        foreach inst $cells { set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
        lappend clusters [list [list [$gate getName]] $cells [expr {$area / $::gate_group_fill}] $x $y]
    }

    # Merge clusters whose boxes overlap, weighting the centre by area
    set merged 1
    set boxes {}
    while {$merged && [llength $clusters]} {
        set merged 0
        set boxes [lmap cluster $clusters { region_box [lindex $cluster 3] [lindex $cluster 4] [lindex $cluster 2] }]
        for {set i 0} {$i < [llength $clusters] && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
                if {![boxes_overlap [lindex $boxes $i] [lindex $boxes $j]]} continue
                lassign [lindex $clusters $i] names_a cells_a area_a xa ya
                lassign [lindex $clusters $j] names_b cells_b area_b xb yb
                set area [expr {$area_a + $area_b}]
                set joined [list [concat $names_a $names_b] [concat $cells_a $cells_b] $area \
                    [expr {round(($xa * $area_a + $xb * $area_b) / $area)}] [expr {round(($ya * $area_a + $yb * $area_b) / $area)}]]
                set clusters [lreplace [lreplace $clusters $j $j] $i $i $joined]
                set merged 1
                break
            }
        }
    }

    set index 0
    foreach cluster $clusters box $boxes {
        lassign $cluster names cells
        set region [odb::dbRegion_create [top_block] clock_group_$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region clock_group_$index]
        foreach inst $cells { $group addInst $inst }
        lassign $box x0 y0 x1 y1
        stage_log [format "clock group %d: %d gates, %d cells in %.0f x %.0f um" $index [llength $names] \
            [llength $cells] [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]]]
        incr index
    }
}

# Move every gate to the centre of the registers that it clocks
proc centre_clock_gates {} {
    set moved 0
    foreach group [gate_groups] {
        lassign $group gate members
        if {[$gate isFixed]} continue
        set points [lmap inst $members { inst_centre $inst }]
        set x [expr {round([mean_of [lmap point $points { lindex $point 0 }]])}]
        set y [expr {round([mean_of [lmap point $points { lindex $point 1 }]])}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        incr moved
    }
    stage_log "moved $moved clock gates to the centre of their registers"
}

# Drop the gate groups' regions before the tree, whose buffers join no
# group and would be kept out of them
proc release_gate_groups {} {
    set count 0
    foreach region [[top_block] getRegions] {
        if {![string match clock_group_* [$region getName]]} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr count
    }
    stage_log "released $count clock group regions"
}

# Let the SRAM registers, and the gates fixed beside them, move again
proc release_sram_registers {} {
    set released 0
    foreach inst [concat [dict values [dict map {name entry} [sram_registers] { dict get $entry inst }]] [clock_gates]] {
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED; incr released }
    }
    stage_log "released $released SRAM registers and gates beside them"
}

# Take out the buffers between each SRAM register's reset pin and the
# first gate above it, for repair to build again. With the registers
# spread along an SRAM's edge, placement repair strung 30 small buffers
# along it on the decoder-side reset, which took 7.8 ns in shift mode,
# where the flow's own mode doesn't time it.
proc unchain_sram_resets {} {
    set chain {}
    foreach entry [dict values [sram_registers]] {
        if {![dict get $entry fixed]} continue
        foreach iterm [[dict get $entry inst] getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![string match *RESET* [[$iterm getMTerm] getName]]} continue
            set driver [net_driver_inst [$iterm getNet]]
            while {$driver ne "NULL" && [clock_cell_kind [$driver getMaster]] eq "buffer" && ![$driver isDoNotTouch]} {
                dict set chain [$driver getName] 1
                set driver [net_driver_inst [[lindex [signal_inputs_of $driver] 0] getNet]]
            }
        }
    }
    if {[dict size $chain]} { remove_buffers {*}[dict keys $chain] }
    stage_log "removed [dict size $chain] buffers ahead of the SRAM registers' resets"
}

# Placement: the SRAM registers fixed at their pins, the clock gates at
# the centre of their registers, and each gate group in its own region
proc place_register_groups {} {
    place_sram_registers
    group_clock_gates
}

# Distance from each gate to its registers, and from their centre
proc report_gate_groups {file} {
    set out [open $file w]
    puts $out [format "%-56s %6s %9s %9s %9s" gate flops "mean um" "far um" "off um"]
    set means {}
    foreach group [gate_groups] {
        lassign $group gate members
        lassign [inst_centre $gate] gx gy
        set points [lmap inst $members { inst_centre $inst }]
        set distances [lmap point $points { to_um [expr {abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy)}] }]
        set cx [mean_of [lmap point $points { lindex $point 0 }]]
        set cy [mean_of [lmap point $points { lindex $point 1 }]]
        set off [to_um [expr {abs($cx - $gx) + abs($cy - $gy)}]]
        puts $out [format "%-56s %6d %9.1f %9.1f %9.1f" [$gate getName] [llength $members] [mean_of $distances] \
            [tcl::mathfunc::max {*}$distances] $off]
        lappend means [mean_of $distances]
    }
    close $out
    if {[llength $means]} {
        stage_log [format "clock gates: %d, mean way to their registers %.1f um (worst gate %.1f um)" \
            [llength $means] [mean_of $means] [tcl::mathfunc::max {*}$means]]
    }
}
