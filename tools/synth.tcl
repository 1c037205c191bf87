# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synthesis: $top into $out"

# Libraries: the standard cells first, since they set the units
read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_thread_count [setting SYNTH_THREADS 4]

# Registers keep their names and stay, so that the checks against the RTL
# and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Each revision bit stays a tie cell of its own, named by its path, so that
# a metal-only change can flip it (the partition has none)
set_keep_hierarchy -in_place mrc_revision_bit*

# Read the design
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES " "] { lappend rtl_options -blackbox $box }
foreach parameter [setting SYNTH_PARAMETERS " "] { lappend rtl_options -parameter $parameter }
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build
synthesize
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.tsv
puts "synthesis: wrote $out/synth.v"
