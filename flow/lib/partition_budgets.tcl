# Bound the top's wires into the partitions' inputs by the port budgets
#
# A partition is closed against a budget for each input: the latest time
# outside the port, against the mean clock arrival at its registers. The
# partition's timing view sees only its inside path from the pin, so a
# top-level wire that breaks the budget can still meet the view's setup
# check wherever that inside path has slack. For each input with a budget
# the latest arrival that the budget allows is the capture clock's arrival
# at the partition's clock pin, plus the partition's own clock latency
# (its mean, as the budget counts it), plus the budget, less 0.1 ns for
# the wire inside the partition to its first cell. Where the view's setup
# check asks for less than that, the pin gets a maximum delay that is the
# clock period shortened by the difference, so the repair sees exactly the
# budget's arrival as the pin's required time; the view's setup check goes
# on standing for every other pin. The table is the one that the port
# budget check reads; inputs without a budget (clk_core, scan_en,
# test_mode) are left alone. Call it on extracted wires. Returns the
# bounded pins.
proc bound_partition_inputs {table latency_file instances} {
    set channel [open $latency_file]
    set latency [string trim [read $channel]]
    close $channel

    set budgets [dict create]
    set channel [open $table]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} continue
        lassign [split $line "\t"] port budget
        dict set budgets $port $budget
    }
    close $channel
    if {![dict size $budgets]} { error "partition budgets: $table lists no budget" }

    set period [get_property [get_clocks clk_core] period]
    set bounded {}
    set checked 0
    foreach cell [get_cells $instances] {
        set capture [get_property [get_pins [get_full_name $cell]/clk_core] arrival_max_rise]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            regsub {\[[0-9]+\]$} [get_name $pin] {} port
            if {![dict exists $budgets $port]} continue
            set paths [find_timing_paths -to $pin -path_delay max -corner slow -endpoint_path_count 2]
            if {![llength $paths]} { error "partition budgets: [get_full_name $pin] is not timed" }
            set required [tcl::mathfunc::min {*}[lmap path $paths { get_property $path required }]]
            set allowed [expr {$capture + $latency + [dict get $budgets $port] - 0.1}]
            incr checked
            set excess [expr {$required - $allowed}]
            if {$excess <= 0} continue
            set_max_delay [expr {$period - $excess}] -to $pin
            lappend bounded $pin
        }
    }
    if {!$checked} { error "partition budgets: no input of $instances has a budget" }
    stage_log [format "eco: %d partition inputs with budgets, %d bounded tighter than their setup check" \
        $checked [llength $bounded]]
    return $bounded
}

# Log the worst slack of the bounded inputs, or that none was bounded
proc report_bounded_inputs {pins} {
    if {![llength $pins]} {
        stage_log "eco: no partition input bounded"
        return
    }
    stage_log [format "eco: bounded partition inputs, worst slack %.3f ns" \
        [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]]
}
