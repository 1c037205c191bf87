# mrc_channel timing constraints

# Choose the mode: func (mission), shift (scan at the tester's clock) or
# flow (mission clocks with scan_en free, used by the layout flow so that
# repair also sees the scan paths).
set mode func
if {[info exists ::env(MRC_MODE)]} { set mode $::env(MRC_MODE) }
if {$mode ni {func shift flow}} { error "mrc_channel.sdc: unknown mode '$mode'" }

source /opt/signoff/sdc.tcl

# Clock
set core_period [expr {$mode eq "shift" ? 40.0 : 6.25}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
# between the two trees take outside the port, measured in flat timing of
# the laid-out levels, with 0.3 ns added for a new top layout. The ADC inputs
# carry the top's 3.3 ns port budget. At the tester's clock the scan ports
# take half the period, and the functional ports keep their budgets.
set outside [at_mean_arrival clk_core]
set scan_budget [expr {$mode eq "shift" ? $core_period / 2.0 : 4.40}]
set budgets {
    4.40 {adc_i[*] adc_q[*] adc_valid}
    3.40 {rst_n}
    3.10 {weight[*] decision[*] decision_valid delay_offset[*] stat_sel[*] loop_kp[*] loop_ki[*] loop_enable}
}
dict for {budget ports} $budgets {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
    set_input_delay {*}$outside -min 0.00 [get_ports $ports]
}
set budgets {
    4.00 {stat[*]}
    1.90 {wsample[*] wsample_valid}
}
dict for {budget ports} $budgets {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
    set_output_delay {*}$outside -min 0.00 [get_ports $ports]
}

set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.00 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs
