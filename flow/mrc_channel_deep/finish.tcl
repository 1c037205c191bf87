# mrc_channel_deep finishing

source flow/lib/common.tcl
source flow/lib/backend_common.tcl
source flow/mrc_channel_deep/setup.tcl

load_corners 5_3_eco
read_constraints_on_tree

# Fill the rows with filler cells alone, since decap cells break Metal1 rules
filler_placement $fill_cells
global_connect
check_placement

# Check the antennas and extract
check_antennas -report_file $build/reports/6_final_antennas.rpt
extract_wires final
report_backend_stage 6_final

# Write the final views: database, DEF, netlist and constraints
save_stage 6_final
file copy -force $build/6_final.def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc
write_abstract_lef -bloat_occupied_layers $build/6_final.lef
stage_log "wrote final.def, final.v, one final SPEF per corner, final.sdc and 6_final.lef"
