Top routed: repair margins, port buffers, GDS merge and clock balance
=====================================================================

The first routed top met setup in the flow (+0.089 ns) but the first
sign-off read -0.155 ns, with one slew of 2.71 ns against 2.507 ns and two
loads of 308 and 302 fF against 300 fF, all on the weight engine's
multiplier:

::

    fail setup/func/slow_1p08V_125C: -0.15544 ns ... byte_product[68]

Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
and the flow's own extraction is nominal. The top now repairs with 20%
margins on slew and load and a setup margin of 0.3 ns up to routing and
0.45 ns in the ECO. The multiplier's registers lie on both sides of the
output buffer's SRAM row, so its nets detour over the macros; global route
read -6.8 ns before repair, and repair and the ECO recover it (see the
top's placement record for the region that was tried and dropped).

The same run failed the port-buffer check: 81 inputs (``adc*``, the
partitions' scan inputs and ``test_mode``) ran straight to partition pins.
The clock tree stage now buffers those ports (85 in all).

The first top GDS had the two mirrored partitions 646.38 um too low, which
LVS found (``u_channel2 (mrc_channel) is not at (654.00, 345.87) in the
GDS``): the merge script gave the layout viewer the partition's LEF by a
relative path, so the block was read as a macro of no height. The script
now passes absolute paths.

The tree builder aligned the top's own sinks with the partitions' latest
sinks, 0.25 ns after their mean. The clock tree stage now delays each
partition clock pin by whole buffers until the partitions' mean sink
arrival meets the top's own.

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
Sign-off setup slack, slow              -0.155 ns        +0.398 ns
Sign-off hold slack                     not reached      +0.100 ns
clk_core skew, all sinks, slow          0.477 ns         0.335 ns
Top sinks against partitions' mean      +0.246 ns        +0.048 ns
clk_core insertion, slow                2.118 ns         2.133 ns
Hold buffers (share of cell area)       2.16%            1.76%
======================================  ===============  ===============

The second whole sign-off of the top failed only on its configuration and
measurement, not on the layout: 2,195 crossings in ``func`` and 5,197 in
``shift`` had no entry, the partition's own run still failed mutants, and
the workload read 2.0002 cycles per symbol against a goal of 2.0. The
crossings were listed by scheme, the partition's mutants answered with a
better test, and the throughput is now measured as the slope of the words'
arrival cycles, which removes the one-word jitter of the decoder clock.
