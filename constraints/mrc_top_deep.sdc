# mrc_top_deep timing constraints

# Choose the mode: func (mission), shift (scan at the tester's clock) or
# flow (mission clocks with scan_en free, used by the layout flow so that
# repair also sees the scan paths).
set mode func
if {[info exists ::env(MRC_MODE)]} { set mode $::env(MRC_MODE) }
if {$mode ni {func shift flow}} { error "mrc_top_deep.sdc: unknown mode '$mode'" }

source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
    set periods {clk_core 40.0 clk_dec 40.0 clk_reg 40.0}
} else {
    set periods {clk_core 6.25 clk_dec 10.0 clk_reg 40.0}
}

# Synthesis maps clk_core against the 137 MHz period that MRC_SYNTH_PERIOD
# gives, so that the cell area stays in the floorplan's band; the layout's
# repair sizes for 6.25 ns.
if {$mode eq "func" && [info exists ::env(MRC_SYNTH_PERIOD)]} { dict set periods clk_core $::env(MRC_SYNTH_PERIOD) }
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Crossings between the clocks
foreach from [dict keys $periods] {
    foreach to [dict keys $periods] {
        if {$from eq $to} continue
        if {$mode ne "shift"} {
            # Bound only the wire delay of each crossing, not its phase. It ends
            # at the first stages of the synchronizers and at the registers that
            # take the request fields and read data of the register port, which
            # its synchronized handshake holds steady while they are sampled.
            set_max_delay 6.25 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        }
        # Cut hold between the clocks. They are unrelated in mission mode,
        # and in shift mode the tester captures one domain at a time, so the
        # cut also covers scan_en as timed from the edges of the other clocks.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Test controls
if {$mode eq "func"} {
    # Mission mode holds scan and the reset bypasses off, so only the
    # functional paths are timed. The reset tree is then timed from the
    # synchronizers, and the scan enables of flops and clock gates are not.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode turns the reset bypasses on, so the reset ports drive the
    # tree directly. scan_en stays free, so both shift and capture paths
    # are timed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is static. The flow times the mission resets, whose tree
    # the test resets share under their own bound.
    set_case_analysis 0 [get_ports test_mode]
}

# Resets
set resets [get_ports {rst_core_n rst_dec_n rst_reg_n}]
# The reset ports are asynchronous and released through synchronizers,
# so they get a delay bound in place of a clocked budget, and no hold
# check. In mission mode the bound ends at the synchronizers and the
# bypass multiplexers, and in shift mode it reaches every reset pin.
set_max_delay 6.25 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ADC inputs
set core [at_mean_arrival clk_core]
set adc [get_ports {adc*}]
set_input_delay {*}$core -max 3.30 $adc
set_input_delay {*}$core -min 0.00 $adc

# Decoder port
set dec [at_mean_arrival clk_dec]
set_input_delay {*}$dec -max 4.50 [get_ports dec_ready]
set_input_delay {*}$dec -min 0.00 [get_ports dec_ready]
set_output_delay {*}$dec -max 4.50 [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$dec -min 0.00 [get_ports {dec_data[*] dec_valid}]

# Register port
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 20.0 $reg_inputs
set_input_delay {*}$reg -min 0.00 $reg_inputs
set_output_delay {*}$reg -max 20.0 $reg_outputs
set_output_delay {*}$reg -min 0.00 $reg_outputs

# Scan ports take half the period of the chain's clock outside. Chains 0
# to 15 run through the partitions; the top's own chains 16 to 19 each
# keep to one clock.
set scan_chain_clocks {clk_core clk_core clk_dec clk_reg}
for {set chain 0} {$chain < 20} {incr chain} {
    set clock [expr {$chain < 16 ? "clk_core" : [lindex $scan_chain_clocks [expr {$chain - 16}]]}]
    set budget [expr {[dict get $periods $clock] / 2.0}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.00 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.00 [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode reach every domain. At the tester's clock each
# domain times them from its own edge; with the mission clocks they count
# from clk_core, and the crossing bound covers the other domains.
set test_controls [get_ports {scan_en test_mode}]
set control_clocks [expr {$mode eq "shift" ? [dict keys $periods] : "clk_core"}]
set add {}
foreach clock $control_clocks {
    set outside [at_mean_arrival $clock]
    set budget [expr {[dict get $periods $clock] / 2.0}]
    set_input_delay {*}$outside -max $budget {*}$add $test_controls
    set_input_delay {*}$outside -min 0.00 -add_delay $test_controls
    set add -add_delay
}
