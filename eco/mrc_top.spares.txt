flow mrc_top: spares: start setup 0.1263056640625 ns, hold 0.07935668945312499 ns
flow mrc_top: spares: 51 groups, 510 spares and 102 tie cells
flow mrc_top: spares: 16 opposite tie cells beside the revision cells
flow mrc_top: spares: placed 628 cells in fill space, removing 977 fill cells
flow mrc_top: eco: unrouted 0 touched nets
flow mrc_top: 6_final: setup_wns_ns 0.125, setup_tns_ns 0.000, hold_wns_slow_ns 0.348, hold_wns_fast_ns 0.079, hold_tns_ns 0.000, cell_area_um2 424460.7, hold_buffer_area_um2 2482.1, instances 73506
flow mrc_top: spares: final setup 0.12525384521484373 ns, hold 0.07946453857421874 ns
flow mrc_top: saved 6_final
flow mrc_top: wrote final.def, final.v, one final SPEF per corner, final.sdc, the spare list and the frozen table
