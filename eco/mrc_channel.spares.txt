flow mrc_channel: spares: start setup 0.10379574584960936 ns, hold 0.09787640380859375 ns
flow mrc_channel: spares: 32 groups, 320 spares and 64 tie cells
flow mrc_channel: spares: placed 384 cells in fill space, removing 611 fill cells
flow mrc_channel: eco: unrouted 0 touched nets
flow mrc_channel: 6_final: setup_wns_ns 0.091, setup_tns_ns 0.000, hold_wns_slow_ns 0.305, hold_wns_fast_ns 0.098, hold_tns_ns 0.000, cell_area_um2 279824.0, hold_buffer_area_um2 727.6, instances 43857
flow mrc_channel: spares: final setup 0.09122055053710937 ns, hold 0.09775494384765623 ns
flow mrc_channel: saved 6_final
flow mrc_channel: wrote final.def, final.v, one final SPEF per corner, final.sdc, the spare list and the frozen table
