# mrc_channel layout settings

# Outline: release 1.2.1's die and pins, whose core was sized for this
# starting utilization
set outline_table flow/mrc_channel/outline.tsv
set utilization 0.52
set aspect 2.0
set margin_x 10.08
set margin_y 11.34

# SRAM banks
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_end 5.0
set sram_gap 14.0
set sram_channel 40.0
set sram_halo 4.0

# Repair setup to the goal of +0.10 ns, with 0.05 ns more for the
# difference between the flow's wires and sign-off's. Setup repair rebuilds
# no cones of logic and clones no gates (-skip_remap -skip_gate_cloning):
# with them it took 3% more cell area and 19.62 mW against the goal of
# 19.3 mW, without them 19.19 mW.
set setup_margin 0.15

# Fix only the SRAM registers that feed nothing but the SRAM: the read
# registers and the address and enable registers kept for the pins. The
# write data comes from the staging and input registers, which also feed
# the short delays and stay free.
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

# Spares: the groups of the plan, and the opposite tie of each revision bit
set spare_plan flow/mrc_channel/spare_plan.tsv
set revision_cells {}
set revision_bits 0
