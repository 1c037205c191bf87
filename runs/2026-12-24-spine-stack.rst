Top spine: SRAMs stacked at the east end, multiplier in byte products
=====================================================================

The top of the freeze had its two output-buffer SRAMs in a row of 1,420 um
centred in the spine's height, which reached 560 um past the middle of the
spine. The weight engine's registers lay on both sides of the row, and with
the per-corner wires of run P6 global route read -3.965 ns before repair,
with 2,377 congestion markers, most of them along the row.

The SRAMs now stand one above the other at the east end of the spine, pin
edges facing across a 40 um channel, 20 um from the spine's end (flow
guide, "Top floorplan"). The outline is that of the freeze. Judged at
placement and at global route before repair (all with per-corner wires):

=====  ==========================================  ===========  ==========  ===========  ===========
Run    Top floorplan                               Placement    Global      Congestion   Routed,
                                                   WNS          route WNS   markers      flow WNS
=====  ==========================================  ===========  ==========  ===========  ===========
P6     SRAM row, freeze                            +1.003 ns    -3.965 ns   2,377        +0.020 ns
P7     stack, 73.6 um of rows above and below      +0.851 ns    -1.006 ns   8            +0.098 ns
P8     stack, multiplier in byte products,         +0.930 ns    -0.175 ns                +0.445 ns
       spine sized at 48 lags (468.72 um)
P9     as P8, spine sized at 16 lags (434.70 um)   +1.164 ns    -0.558 ns                +0.363 ns
P10    as P8, spine 461.16 um (rows of 73 um)      +1.024 ns    -0.137 ns                +0.371 ns
=====  ==========================================  ===========  ==========  ===========  ===========

With the stack the weight engine's registers lie between 1,084 and 1,739 um
from the west edge (10th to 90th percentile), all west of the stack at
1,858 um, and none on both sides of a macro. The worst path of P7 was then
the multiplier's own first stage, a 16 x 8 product about 30 gates deep
behind a 1.45 ns fanout chain of its operand:

::

    Startpoint: u_weight_engine.operand_a[19]$_DFFE_PP0P_
    Endpoint: u_weight_engine.u_multiplier.byte_product[191]$_DFF_PP0_
    -1.01   slack (VIOLATED)

The first stage now forms sixteen 8 x 8 products, and the second adds four
of them into each 16 x 16 product (three cycles as before, 597 more cells at
synthesis). P8 sized the spine at 48 lags, as at the freeze, but the split
multiplier made it 468.72 um high and the die 4,699,808 um2, over the
outline goal of 4,690,000 um2. The spine is now set by the stack and its rows,
which are also what the east partitions' pins need (72 of each east
partition's pins lie above the stack and turn west in those rows). Rows of
60 um (P9) left the acquisition counter's next-state logic at -0.56 ns; rows
of 73 um (P10) give the outline of the freeze and -0.137 ns before repair,
1.9% of the period, whose worst endpoints are scan-enable loads of the flow
mode:

::

    -0.14 scan_en -> u_combiner.window_stat[58]$_DFF_PP0_
    -0.08 scan_en -> u_weight_engine.noise[1]$_DFFE_PP0P_
    -0.01 u_combiner.sum_q[10]$_DFF_PP0_ -> u_output_buffer.g_bank[0].u_sram.u_macro

The first whole sign-off of P10 (run S7a) failed on two items, both fixed
in the scripts:

::

    FAIL  drc          3 of 4 items passed, 1145 s
            fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines ... is 0.22 um'
            at (1887.29, 879.73) in mrc_top, (1860.69, 919.55) in mrc_top, (2554.22, 879.73) in mrc_top
    FAIL  electrical   18 of 19 items passed, 84 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

The three markers lie on the SRAMs' edges at the channel: the router had
run Metal1 0.18 um from their wide boundary Metal1. A 0.5 um Metal1
obstruction now rings each SRAM, and the nearest Metal1 wire lies 1.01 um
from one. Setup repair at placement had removed the buffer of
``rst_reg_n`` and hung the synchronizer's reset pin on the port; the nets
from the top's 105 ports to their buffers are now held after
``buffer_ports``. That layout (P12) reads -0.718 ns at global route before
repair, all of it on ``scan_en`` loads, which only the flow mode times
(scan enable free at the mission clocks); its worst functional path there
is -0.02 ns. The routed flow figures are +0.302 ns of setup and +0.078 ns of
hold.

Not checked: the top's routability with the east partitions' pins moved
away from the stack, which was not tried because the stack left only eight
congestion markers.
