flow mrc_top: metal eco: build/mrc_top/eco/metal.tcl holds 20 metal_rewire lines
flow mrc_top: metal eco: recorded 73506 instances and 27238 nets
flow mrc_top: metal eco: spare_g38_2/A from spare_g38_lo to eco12_n432
flow mrc_top: metal eco: spare_g38_2/B from spare_g38_lo to net788
flow mrc_top: metal eco: spare_g38_3/A from spare_g38_lo to _00580_
flow mrc_top: metal eco: spare_g38_3/B from spare_g38_lo to spare_g38_2_Y
flow mrc_top: metal eco: spare_g38_0/A from spare_g38_lo to spare_g38_9_Q
flow mrc_top: metal eco: spare_g38_1/A from spare_g38_lo to u_weight_engine.fade
flow mrc_top: metal eco: spare_g38_5/A1 from spare_g38_lo to spare_g38_0_Y
flow mrc_top: metal eco: spare_g38_5/A2 from spare_g38_lo to spare_g38_3_Y
flow mrc_top: metal eco: spare_g38_5/B1 from spare_g38_lo to spare_g38_1_Y
flow mrc_top: metal eco: spare_g38_9/D from spare_g38_lo to spare_g38_5_Y
flow mrc_top: metal eco: spare_g38_9/CLK from spare_g38_lo to clknet_leaf_78_clk_core
flow mrc_top: metal eco: spare_g38_9/RESET_B from spare_g38_lo to net4229
flow mrc_top: metal eco: spare_g38_9/SCE from spare_g38_lo to net7489
flow mrc_top: metal eco: spare_g38_9/SCD from spare_g38_lo to u_register_file.g_config\[1\].value\[4\]
flow mrc_top: metal eco: loop_ki_port\[6\]$_DFF_PP0_/SCD from u_register_file.g_config\[1\].value\[4\] to spare_g38_9_Q
flow mrc_top: metal eco: spare_g44_8/A0 from spare_g44_lo to eco12_n1354
flow mrc_top: metal eco: spare_g44_8/A1 from spare_g44_lo to spare_g38_9_Q
flow mrc_top: metal eco: spare_g44_8/S from spare_g44_lo to eco12_n432
flow mrc_top: metal eco: u_register_file.access_rdata\[14\]$_DFF_PP0_/D from eco12_n1354 to spare_g44_8_X
flow mrc_top: metal eco: eco12_1523/A1 from eco12_n1526 to rev_alt_0_out
flow mrc_top: metal eco: 20 rewires touch 20 nets: _00580_ clknet_leaf_78_clk_core eco12_n1354 eco12_n1526 eco12_n432 net4229 net7489 net788 rev_alt_0_out spare_g38_0_Y spare_g38_1_Y spare_g38_2_Y spare_g38_3_Y spare_g38_5_Y spare_g38_9_Q spare_g38_lo spare_g44_8_X spare_g44_lo {u_register_file.g_config\[1\].value\[4\]} u_weight_engine.fade
flow mrc_top: eco: unrouted 12 touched nets
flow mrc_top: metal eco: touched net _00580_, wire 255.35 um before and 257.72 um after
flow mrc_top: metal eco: touched net clknet_leaf_78_clk_core, wire 119.12 um before and 315.36 um after
flow mrc_top: metal eco: touched net eco12_n1354, wire 52.57 um before and 40.14 um after
flow mrc_top: metal eco: touched net eco12_n1526, wire 1.80 um before and 0.00 um after
flow mrc_top: metal eco: touched net eco12_n432, wire 69.25 um before and 139.12 um after
flow mrc_top: metal eco: touched net net4229, wire 106.19 um before and 167.10 um after
flow mrc_top: metal eco: touched net net7489, wire 58.42 um before and 70.72 um after
flow mrc_top: metal eco: touched net net788, wire 324.74 um before and 384.62 um after
flow mrc_top: metal eco: touched net rev_alt_0_out, wire 0.00 um before and 5.28 um after
flow mrc_top: metal eco: touched net spare_g38_0_Y, wire 0.00 um before and 37.11 um after
flow mrc_top: metal eco: touched net spare_g38_1_Y, wire 0.00 um before and 21.84 um after
flow mrc_top: metal eco: touched net spare_g38_2_Y, wire 0.00 um before and 60.50 um after
flow mrc_top: metal eco: touched net spare_g38_3_Y, wire 0.00 um before and 24.29 um after
flow mrc_top: metal eco: touched net spare_g38_5_Y, wire 0.00 um before and 60.25 um after
flow mrc_top: metal eco: touched net spare_g38_9_Q, wire 0.00 um before and 147.84 um after
flow mrc_top: metal eco: touched net spare_g38_lo, wire 121.39 um before and 49.34 um after
flow mrc_top: metal eco: touched net spare_g44_8_X, wire 0.00 um before and 45.26 um after
flow mrc_top: metal eco: touched net spare_g44_lo, wire 76.95 um before and 80.89 um after
flow mrc_top: metal eco: touched net u_register_file.g_config\[1\].value\[4\], wire 78.84 um before and 87.62 um after
flow mrc_top: metal eco: touched net u_weight_engine.fade, wire 48.98 um before and 71.48 um after
flow mrc_top: metal eco: the router also drew 11 untouched nets again: _01979_, _03662_, clknet_7_0_0_clk_core, clknet_leaf_45_clk_core, eco12_n1513, eco12_n361, eco12_n683, eco12_n8, loop_kp_port\[2\], net8200 and 1 more
flow mrc_top: metal eco: check passed, 73506 instances kept their masters, places, orientations and status, and no untouched net gained or lost a pin
flow mrc_top: 6_final: setup_wns_ns 0.124, setup_tns_ns 0.000, hold_wns_slow_ns 0.348, hold_wns_fast_ns 0.080, hold_tns_ns 0.000, cell_area_um2 424460.7, hold_buffer_area_um2 2482.1, instances 73506
flow mrc_top: saved 6_final
flow mrc_top: wrote final.def, final.v, one final SPEF per corner and final.sdc
