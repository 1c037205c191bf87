# Scan flop swap and chain stitching

set scan_flop sg13g2_sdfrbpq_1
set plain_flops {sg13g2_dfrbpq_1}
set clock_gate_cells {sg13g2_slgcp_1}

proc net_of {inst pin} { [$inst findITerm $pin] getNet }

proc ensure_net {inst pin} {
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[top_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] $name]
        $bterm connect $net
    }
    return $net
}

proc skipped_flop {name patterns} {
    set plain [string map {\\ ""} $name]
    foreach pattern $patterns {
        if {[regexp -- $pattern $plain]} { return 1 }
    }
    return 0
}

# Swap every plain flop for the scan flop, leaving out those that match the
# skip patterns. SCE goes to scan_en and SCD to the flop's own Q until the
# chains are stitched.
proc scan_swap {skip_patterns} {
    set block [top_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop]
    set enable [port_net scan_en]
    set swapped 0
    set skipped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::plain_flops} continue
        set name [$inst getName]
        if {[skipped_flop $name $skip_patterns]} {
            lappend skipped $name
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst rename "${name}__plain"
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect [ensure_net $scan Q]
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    stage_log "scan: swapped $swapped flops, left [llength $skipped] plain"
    foreach name [lsort $skipped] { stage_log "scan: kept plain $name" }
    return $swapped
}

# The port behind a register's clock, through clock gates and buffers
proc clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [$driver getMaster]
        if {[$master getName] in $::clock_gate_cells} {
            set net [net_of $driver CLK]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [lindex $inputs 0]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a U: north through the west half in bands, then south
# through the east half, so that a chain starts and ends at the south.
proc u_order {insts band_um} {
    set band [expr {max(1, int($band_um * [dbu]))}]
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lrange $placed 0 [expr {$half - 1}]]
    set east [lrange $placed $half end]
    set order {}
    foreach {side upward} [list $west 1 $east 0] {
        set bands {}
        foreach item $side { dict lappend bands [expr {[lindex $item 2] / $band}] $item }
        set keys [lsort -integer [dict keys $bands]]
        if {!$upward} { set keys [lreverse $keys] }
        set forward 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$forward} { set row [lreverse $row] }
            foreach item $row { lappend order [lindex $item 0] }
            set forward [expr {!$forward}]
        }
    }
    return $order
}

# Split flops into stripes of equal count from west to east
proc stripes {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
    set total [llength $placed]
    set parts {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend parts [lmap item [lrange $placed $first $last] { lindex $item 0 }]
    }
    return $parts
}

proc stitch_chain {chain insts} {
    set block [top_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $previous
        set previous [ensure_net $inst Q]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old eq "NULL" || $old eq $previous} return

    # The RTL ties the scan outputs low; remove the tie cell left idle
    set iterms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $iterms] <= 1} {
        foreach iterm $iterms { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
}

# Stitch the chains, given as {chain clock} pairs; each clock's flops are
# shared out among its chains by location.
proc scan_stitch {chains band report} {
    set by_clock {}
    foreach inst [instances_of $::scan_flop] {
        dict lappend by_clock [clock_root $inst] $inst
    }
    set wanted [lsort -unique [lmap {chain clock} $chains { set clock }]]
    dict for {clock insts} $by_clock {
        if {$clock ni $wanted} { error "scan: [llength $insts] scan flops on clock '$clock' have no chain" }
    }
    set out [open $report w]
    puts $out "chain\tscan_in\tscan_out\tclock\tflops\tfirst\tlast"
    foreach clock $wanted {
        set own [lmap {chain name} $chains { if {$name ne $clock} continue; set chain }]
        set parts [stripes [dict get $by_clock $clock] [llength $own]]
        foreach chain $own part $parts {
            set order [u_order $part $band]
            stitch_chain $chain $order
            puts $out [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock [llength $order] \
                [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
            stage_log "scan: chain $chain on $clock with [llength $order] flops"
        }
    }
    close $out
}
