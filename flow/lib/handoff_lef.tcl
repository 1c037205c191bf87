# Hand-off abstract of the routed top

source flow/lib/common.tcl

set out $::env(LEF_OUT)
read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $out
stage_log "wrote $out"
