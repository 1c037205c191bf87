# Hand-off constraints of a routed level

source flow/lib/common.tcl
source flow/lib/backend_common.tcl

set out $::env(SDC_OUT)

# Load the routed level at both corners, each with its own extraction
load_corners 6_final
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

# Read the mode's constraints on the built tree and write them out evaluated
read_constraints_on_tree
write_sdc -no_timestamp $out
stage_log "wrote $out in $::env(MRC_MODE) mode"
