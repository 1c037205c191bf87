# mrc_channel_deep timing constraints

# Choose the mode: func (mission), shift (scan at the tester's clock) or
# flow (mission clocks with scan_en free, used by the layout flow so that
# repair also sees the scan paths).
set mode func
if {[info exists ::env(MRC_MODE)]} { set mode $::env(MRC_MODE) }
if {$mode ni {func shift flow}} { error "mrc_channel_deep.sdc: unknown mode '$mode'" }

source /opt/signoff/sdc.tcl

# Clock. Synthesis maps against the 137 MHz period that MRC_SYNTH_PERIOD
# gives, so that the cell area stays in the floorplan's band; the layout's
# repair sizes for 6.25 ns.
set core_period [expr {$mode eq "shift" ? 40.0 : 6.25}]
if {$mode eq "func" && [info exists ::env(MRC_SYNTH_PERIOD)]} { set core_period $::env(MRC_SYNTH_PERIOD) }
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Alignment buffer reads
set banks [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set bank_clocks [get_pins -of_objects $banks -filter "name == B_CLK"]
set read_words [get_cells {u_align_buffer.read_word0* u_align_buffer.read_word1*}]
# Each bank's read data is taken into its read-word register at the second
# edge after the read edge, never the first, because the 512 x 32 macro
# needs up to 6.9 ns from its clock with the late derate. The assertions
# bank0_word_late and bank1_word_late of mrc_align_buffer_deep prove that a
# read-word register loads only two cycles after its bank's read.
set_multicycle_path -setup 2 -from $bank_clocks -to $read_words
# Keep the hold check of the same two-cycle path at the launch edge
set_multicycle_path -hold 1 -from $bank_clocks -to $read_words

# Test controls
if {$mode eq "func"} {
    # Mission mode holds scan off, so only the functional paths are timed
    # and the scan enables of flops and clock gates are not.
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Boundary budgets, measured from the mean clock arrival at the registers.
# Each is the time that the top's registers, wires and buffers and the skew
# between the two trees take outside the port, in flat timing of the
# derivative's trial layout, with 0.3 ns added for a new top layout and the
# largest of each group taken. The ADC and scan inputs run from top ports
# straight to the pins and may come 0.1 ns early. At the tester's clock the
# scan ports take half the period, and the functional ports keep their
# budgets.
set outside [at_mean_arrival clk_core]
set scan_in_budget [expr {$mode eq "shift" ? $core_period / 2.0 : 4.20}]
set scan_out_budget [expr {$mode eq "shift" ? $core_period / 2.0 : 4.50}]
set budgets {
    {4.70 -0.10} {adc_i[*] adc_q[*] adc_valid}
    {3.20 0.00} {rst_n}
    {2.70 0.00} {weight[*] decision[*] decision_valid delay_offset[*] stat_sel[*] loop_kp[*] loop_ki[*] loop_enable}
}
dict for {budget ports} $budgets {
    lassign $budget latest earliest
    set_input_delay {*}$outside -max $latest [get_ports $ports]
    set_input_delay {*}$outside -min $earliest [get_ports $ports]
}
set budgets {
    4.00 {stat[*]}
    1.90 {wsample[*] wsample_valid}
}
dict for {budget ports} $budgets {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
    set_output_delay {*}$outside -min 0.00 [get_ports $ports]
}

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min -0.10 $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs

# In the flow's mode scan_en is free at the mission clock, which no sign-off
# mode times, so it takes half the period as at the tester's clock. Repair
# then does not build its tree for a shift at 6.25 ns.
set test_inputs [get_ports {scan_en test_mode}]
set test_budget [expr {$mode eq "func" ? 4.40 : $core_period / 2.0}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.00 $test_inputs
