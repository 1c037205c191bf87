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

Timing exceptions
-----------------

The top's constraints hold four path exceptions and three case analyses in
the ``func`` and ``shift`` modes, and the partition's hold one case analysis.
The table gives the endpoints that each one covers in the routed netlists of
the release run R1 (commit 04b7d5b) at the slow corner. The ``flow`` mode,
which only the layout flow reads, sets ``test_mode`` to 0 as ``func`` does
and leaves ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 22 10 42 26

   * - Exception
     - Mode
     - Endpoints covered
     - Reason
   * - ``set_max_delay 7.30 -ignore_clock_latency`` from each clock to each
       other clock
     - ``func``, ``flow``
     - 320 in ``func``. From ``clk_core`` to ``clk_dec``, the first stages of
       the output buffer's write Gray pointer and ``core_alive``
       synchronizers (11). From ``clk_dec`` to ``clk_core``, those of the read
       Gray pointer and ``dec_alive`` (11). From ``clk_core`` to ``clk_reg``,
       the ``core_ready`` and acknowledge synchronizers (2) and the read data
       register ``reg_rdata`` (16). From ``clk_reg`` to ``clk_core``, the
       request synchronizer (1) and the registers (260) and clock-gate
       enables (19) of the register file that take the held request fields.
       ``flow`` adds 162 scan enables of ``clk_dec`` and ``clk_reg`` flops,
       because ``scan_en`` is timed from ``clk_core`` there.
     - The clocks are asynchronous. Each crossing passes a synchronizer or is
       held steady by the register port's handshake, so only its wire delay
       is bounded.
   * - ``set_false_path -hold`` from each clock to each other clock
     - all three
     - The same 320 in ``func`` and 482 in ``flow``. In ``shift`` 6,272, which
       are the 320 crossing endpoints and 5,952 scan enables that ``scan_en``
       reaches as timed from the edges of the other two clocks.
     - Unrelated clocks have no hold relation, and in ``shift`` the tester
       captures one domain at a time.
   * - ``set_max_delay 7.30 -ignore_clock_latency`` from ``rst_core_n``,
       ``rst_dec_n`` and ``rst_reg_n``
     - all three
     - 9 in ``func`` and ``flow``, which are the reset pins of the six
       synchronizer flops and the bypass inputs of the three test-mode
       multiplexers. 3,012 in ``shift``, which are the reset pins of all 2,969
       flops, the enables of the 35 clock gates, the ``rst_n`` pins of the
       four partitions and four antenna diodes on their nets.
     - The resets are asynchronous, so they get a bound in place of a clocked
       budget.
   * - ``set_false_path -hold`` from the three reset ports
     - all three
     - None, because no hold path starts at a port without an input delay.
     - Reset assertion needs no hold check.
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``func``, ``flow``
     - Holds the reset bypass off, so the 3,002 endpoints that ``test_mode``
       would reach (2,963 flop reset pins, 35 clock-gate enables and the four
       partition resets) are timed from the synchronizers instead.
     - The synchronizers drive the reset tree in mission mode.
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - Leaves the 2,976 scan enables of the top's flops and clock gates
       untimed.
     - Scan is off in mission mode.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - Turns the bypass on, so the reset ports reach the 3,012 endpoints of
       their bound, and the 5,934 recovery and removal checks from the
       synchronizers are not timed.
     - Scan controls every reset.
   * - ``set_case_analysis 0`` on ``scan_en`` of ``mrc_channel``
     - ``func``
     - Leaves the 2,243 scan enables of the partition's flops and clock gates
       untimed.
     - Scan is off in mission mode.

The output buffer's SRAMs are timed on the clock of each port and need no
exception. Sign-off reports 7 exceptions for the top, which are the seven
lines of the SDC that ``func`` and ``shift`` read, and 1 for the partition.
Its figure of 12,954 excepted endpoints is the sum of the counts above over
``func`` (658) and ``shift`` (12,296). An endpoint counts once for each
exception and mode that covers it, and the hold cut of the resets is counted
with the endpoints of their bound.

No register-to-register path inside one clock is excepted in ``func``. You
can check this with ``make exception-report``, which runs
``scripts/exception_report.tcl`` on the routed netlist, slow Liberty views
and parasitics of each level in each mode and writes its reports to
``build/backend/exceptions/``. The script reads the SDC with the path
exceptions held back and times every check of each clock against the paths
from registers of the same clock (setup, hold, recovery, removal and output
checks). It then applies the exceptions and times the same checks again. It
fails if a check is lost, changes its slack or comes under a delay bound, or
if an exception matches a path from a register of the capturing clock. In
R1 the top's report for ``func`` ends with these lines::

      18514 checks, 0 changed by the exceptions, 0 paths under an exception

    PASS mrc_top func: 4 path exceptions in 14 calls over 649 endpoints, 18514 same-clock register checks, 0 excepted, 0 changed

These checks include the recovery and removal checks of the 2,963 reset pins
behind the synchronizers, so the reset tree is timed against the period.
Freeing either case analysis of ``func`` adds no same-clock check, and the
partition gives 9,108 checks with none changed. ``make
exception-report-fault`` adds a false path between two ``clk_core``
registers of the output buffer, and the report then fails.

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
