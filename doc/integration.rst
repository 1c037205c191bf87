Kebnekaise-MRC integration notes
================================

The combiner is delivered as one hard block, ``mrc_top``, that holds four
instances of the hardened partition ``mrc_channel``. You place it as a macro
in the receiver chip and connect its pins as listed in the interface
description (doc/interface.rst). This page collects what you need beyond the
port list.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``:

=====================  ===========================================================
View                   Content
=====================  ===========================================================
GDS                    ``mrc_top.gds`` with the four partition instances merged in
LEF                    ``mrc_top.lef`` and the partition's ``mrc_channel.lef``
Liberty                slow, typical and fast timing views of both levels
Netlist                final Verilog netlists of both levels
SPEF                   extracted parasitics of both levels at each corner
SDC                    the constraints of both levels in ``func`` and ``shift``
=====================  ===========================================================

The partition's views are written one corner per session from its routed
database, and the top is timed with them.

Clocks and resets
-----------------

The three clocks enter on the north edge. ``clk_core`` comes from the
optical front end, and the block's tree is built so that its insertion delay
matches the front end's and the decoder's trees: at most 5.1 ns from the
``clk_core`` pin to every flop and SRAM clock pin at both levels, with at
most 0.7 ns of skew. ``clk_dec`` and ``clk_reg`` are asynchronous to
``clk_core`` and to each other, and every crossing inside the block passes a
synchronizer or a Gray-coded pointer.

Each reset is asynchronous, active low and released through a two-stage
synchronizer in its own domain. Hold each one low for at least 200 ns. You
may release them in any order. In ``test_mode`` the synchronizers pass their
reset pins straight through.

Timing budgets
--------------

=====================  ==========================  ===========================
Interface              Clock                       Delay outside the block
=====================  ==========================  ===========================
ADC inputs (west)      ``clk_core``                input 3.3 ns
Decoder port (east)    ``clk_dec``                 4.5 ns both ways
Register port (north)  ``clk_reg``                 20 ns both ways
Scan (west)            every clock at 40 ns        20 ns both ways
Resets                 asynchronous                maximum delay 7.30 ns
=====================  ==========================  ===========================

The partition's own boundary is budgeted register to register, 4.4 ns outside
the partition each way. Inside the top these budgets are checked by flat
timing across both levels.

Power
-----

The top's grid is TopMetal2 straps over the whole die, which you join from
your chip grid, with TopMetal1 straps in the spine, a Metal5 grid over the
spine's SRAMs, and the partitions' TopMetal1 pins joined from TopMetal2. The
static IR drop budget of 3% per rail is shared as 2.0% inside each partition
and 1.0% in the top. The block uses one supply pair (``VDD``, ``VSS``) and the
SRAMs' ``VDDARRAY!`` on the same ``VDD``.

Scan
----

Every flip-flop is a scan flop except the first stage of each synchronizer.
``scan_in[4K+3:4K]`` and ``scan_out[4K+3:4K]`` are the four chains of
``u_channelK``, and bits 19:16 are the top's own chains. Chains 16 and 17
run on ``clk_core``, chain 18 on ``clk_dec`` and chain 19 on ``clk_reg``.
In the ``shift`` mode every clock runs at 40 ns with ``test_mode`` at 1, and
``scan_en`` selects shift.

Start-up sequence
-----------------

After reset the block is in manual mode with every loop open, the offsets at
0 and unity weights, and it writes no symbols because the combine mask is
empty. To start the automatic acquisition, write ``CONTROL`` = 0x0003
(``acq_enable`` and ``weight_auto``). You can follow it in ``STATUS``: the
search takes about three sweeps of 20,544 cycles at 16 lags, and symbols
reach the decoder port once the first channel's loop is closed.
