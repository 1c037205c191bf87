# mrc_top_deep layout settings

# Partitions: 2 x 2 around a horizontal spine, all pins facing it
set partition_master mrc_channel_deep
set partition_lef build/mrc_channel_deep/mrc_channel_deep.lef
set partitions {
    u_channel0 north west R0
    u_channel1 north east R0
    u_channel2 south west MX
    u_channel3 south east MX
}
set edge_keepout 20.0
# The plan's widest channel between the partition columns
set centre_channel 25.0
set partition_halo 2.0

# Spine: sized for this starting utilization of the top's cells and SRAMs,
# and at least high enough for the SRAM stack with rows above and below
set utilization 0.52
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_rows 73.0
set sram_channel 40.0
set sram_east_margin 20.0
set sram_halo 4.0

# Pins
set pin_layers_h {Metal3 Metal5}
set pin_layers_v {Metal2 Metal4}
set north_pins {clk_* rst_* reg_*}
set north_reach 100.0
set west_pins {adc* scan_* test_mode}
set east_pins {dec_*}

# Power grid
set rail_width 0.44
set spine_strap_width 2.2
set spine_strap_pitch 40.0
set spine_strap_offset 10.0
set die_strap_width 4.0
set die_strap_pitch 60.0
set die_strap_offset 15.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing: signals up to TopMetal1, TopMetal2 kept for power
set signal_layers Metal2-TopMetal1

# Scan: the top's own chains 16 to 19, each on one clock
set scan_skip {{(^|\.)stage1(\[[0-9]+\])?\$}}
set scan_chains {16 clk_core 17 clk_core 18 clk_dec 19 clk_reg}
set scan_band 15.12

# Placement
set place_density 0.65

# Spares: the groups of the plan, and the opposite tie of each revision bit
set spare_plan flow/mrc_top_deep/spare_plan.tsv
set revision_cells {^u_register_file\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_bit\.}
set revision_bits 16

# Repair setup to the goal of +0.25 ns, with 0.1 ns more for the difference
# between the flow's wires and sign-off's
set setup_margin 0.35
