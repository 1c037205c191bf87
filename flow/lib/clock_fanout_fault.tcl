# Clock fanout check on an overloaded leaf

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/lib/clock_tree.tcl

load_corners 4_cts
read_constraints_on_tree

# Find the fullest leaf and a register on another leaf
set network [clock_network [[[top_block] findBTerm clk_core] getNet]]
set full {}
foreach {iterm branch} [dict get $network sinks] {
    set net [$iterm getNet]
    set loads [llength [net_loads $net]]
    if {$loads <= $::clock_fanout_limit && ($full eq "" || $loads > [llength [net_loads $full]])} { set full $net }
}
set moved 0
foreach {iterm branch} [dict get $network sinks] {
    if {[llength [net_loads $full]] > $::clock_fanout_limit} break
    if {[$iterm getNet] eq $full || ![[[$iterm getInst] getMaster] isSequential]} continue
    $iterm disconnect
    $iterm connect $full
    incr moved
}
puts "fault: moved $moved registers onto [$full getName], which now drives [llength [net_loads $full]]"

check_clock_fanout
