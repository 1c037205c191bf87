# Clock trunk, SRAM registers and clock-gate groups

# The placement and tree stages read these too
FLOW_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl
BACKEND_LIB += flow/lib/clock_tree.tcl flow/lib/register_groups.tcl flow/lib/clock_trunk.tcl
