# mrc_channel_deep layout settings

# Outline: a 2:1 core sized for this starting utilization of the
# synthesized cells and SRAMs, with the base's margins for the pins
set utilization 0.52
set aspect 2.0
set margin_x 10.08
set margin_y 11.34

# SRAM banks, side by side along the north edge
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_end 5.0
set sram_gap 14.0
set sram_channel 40.0
set sram_halo 4.0

# Repair setup to the base's goal of +0.10 ns, with 0.05 ns more for the
# difference between the flow's wires and sign-off's
set setup_margin 0.15

# Fix only the SRAM registers that feed nothing but the SRAM
set sram_register_pins_only 1

# Pins on the south edge
set pin_layer_h Metal3
set pin_layer_v Metal4
set west_pins {adc_* scan_* test_mode}
set middle_pins {clk_core rst_n wsample* stat* weight* decision* delay_offset* stat_sel* loop_*}
set middle_reach 300.0

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 40.0
set strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal2-Metal5

# Scan: four chains on clk_core, none through a synchronizer's first stage
set scan_skip {{(^|\.)stage1(\[[0-9]+\])?\$}}
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
set scan_band 15.12

# Placement
set place_density 0.65

# Spares: the groups of the plan; the partition has no revision bits
set spare_plan flow/mrc_channel_deep/spare_plan.tsv
set revision_cells {}
set revision_bits 0
