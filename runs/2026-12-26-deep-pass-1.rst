Deep-alignment derivative: trial and first full pass
====================================================

The derivative ``mrc_channel_deep`` / ``mrc_top_deep`` holds 2,048 samples
per channel in two 512 x 32 SRAMs per partition, read at half rate. These
runs took its RTL through trial layouts to the first full pass at both
levels: routing, GDS, sign-off in both modes, flat timing, the clock
report, the IR sum and coverage.

Trial netlist
-------------

The first trial synthesized the partition with a plain copy of the base's
constraints: the estimate missed even 7.30 ns by 0.18 ns on the SRAM read
(``u_bank1.u_macro/B_DOUT[8]`` to ``read_word1[8]``, 7.106 ns against
6.930 ns). The 512 x 32 macro's clock to output is 6.92 ns at the slow
corner, so the read is a two-cycle path by design: the derivative's
constraints carry one ``set_multicycle_path -setup 2`` and ``-hold 1`` from
the banks' clock pins to the read-word registers alone, whose reason names
the RTL assertions ``bank0_word_late`` and ``bank1_word_late``. With it the
read has +4.80 ns of setup and +2.31 ns of hold. The trial layouts at
6.25 ns, slow corner, ``func``, worst path by class:

=================  ===========================================  ==========================================
Stage              Partition                                    Top
=================  ===========================================  ==========================================
Placement          +0.051 ns (reset recovery, ideal clocks);    flow figure -0.264 ns; with the partition
                   accumulators +0.073; weight products +0.086  views, into the partitions -1.110 ns
                                                                (ideal clocks against the partitions'
                                                                own latency)
After clock tree   +0.007 ns (``adc_q`` to the input register)  into the partitions -0.552 ns (reset
                                                                through a chain of repair buffers); ADC
                                                                +0.117; weight engine +0.138
Routed             +0.002 ns (``adc_i[1]`` to ``sample[8]``)    +0.407 ns (ADC); into the partitions
                                                                +0.648 ns
=================  ===========================================  ==========================================

Placed timing was within 5% of the period at both levels from the first
run, so no long path needed an RTL change. The derivative partition's port
budgets were derived from its own flat timing: each group's worst time at
the slow corner plus 0.3 ns (ADC 4.7 ns, ``rst_n`` 3.2 ns, held and decision
inputs 2.7 ns, ``stat`` 4.0 ns, ``wsample`` 1.9 ns, ``scan_in`` 4.2 ns,
``scan_out`` 4.5 ns), each with its minimum for hold (flow/README.rst).

First full pass
---------------

DP1 laid both levels out from RTL to GDS, and DS1 ran ``make signoff
PRODUCT=deep`` with ``--record`` on them. The outlines follow from the
derivative's own cell area by the base's formulas: the partition die is
1,435.20 x 729.54 um (1,047,036 um2, core 1,415.04 x 706.86 um at 52.0%
starting utilization, the two banks side by side along the north edge),
the top die 2,935.68 x 1,965.60 um (5,770,373 um2) with a 24.96 um centre
channel and a 461.16 um spine.

===========================================  ==========================  ==========================
Figure                                       ``mrc_channel_deep``        ``mrc_top_deep``
===========================================  ==========================  ==========================
Sign-off (DS1)                               OPEN, 28 passed; open:      FAIL, 29 passed; failed:
                                             goals                       gatesim; open: levels
Setup slack, slow corner (goal)              +0.034 ns (+0.10)           +0.400 ns (+0.25)
Hold slack                                   +0.074 ns                   +0.089 ns
Power at 160 MHz (goal)                      18.20 mW (19.3)             83.33 mW (90.0)
Synthesized cells                            13,421                      21,188
Placed cells                                 17,656                      28,495
Coverage, lines / branches                   100% / 100%                 98.2% / 96.7%
Mutants caught, all / control                28 of 30, 17 of 20          26 of 30 (bar 26), 20 of 20
Static IR drop, summed VDD / VSS             0.163% / 0.193%
Port budgets                                 every port within budget,
                                             least margin 0.072 ns
                                             (``loop_kp``)
Throughput                                                               2.00 cycles per symbol
===========================================  ==========================  ==========================

DRC, LVS, equivalence, the RTL check, the SDC and exception checks and
the bench passed at both levels. The partition's one open item is its
setup goal, listed in ``signoff/pending``: the ADC inputs into the input
register with the 4.7 ns budget, and the accumulators' power window at
about +0.05 ns; the routed ECO's three rounds stayed at +0.02 ns in the
flow's timing. The top's ``levels`` check is open because the partition
is.

Function fault in the gate simulation
-------------------------------------

DS1's gate simulation of the top failed every run from two of its random
start states::

    [3000] %Error: mrc_align_buffer_deep.sv:335: Assertion failed in
    mrc_top_deep_tb.dut.u_u_channel0.u_align_buffer.bank1_word_late: 'assert' failed.

At the first clock edge the partitions' reset had not yet arrived from the
top's reset synchronizer, which also starts at a random value, so the
assertion read a random ``load_word1`` against an empty history. The
partition's own gate simulation drives ``rst_n`` directly and passed.

A first fix held the buffer's assertions off, in two-state simulation
only, until the first reset had been seen (0a7c870). DS2t ran the top's
gate simulation again (``--only gatesim``): 24 of 24 runs passed. The full
run DS3t then failed sign-off's design check, which refuses code that one
tool reads and another does not::

    FAIL  design       13 of 14 items passed, 2 s
            fail rtl/tool_switches: 1 places where one tool reads other code than another,
            assertions aside: rtl/mrc_align_buffer_deep.sv:314 `ifdef VERILATOR

and its ``levels`` check, because the partition's report predated the RTL
change. The second fix (6705885) removes the switch and writes every check
forward from a clock edge, disabled in reset: the ports-apart check starts
from an edge out of reset, the written-before check from the write, and
the read-word check states that no read means no load two edges later. An
attempt that starts at the first edge is then always cut by the reset.
The simulator of sign-off's bench refused the read-word check in that
form (a two-cycle delay before a negated consequent), so neither level's
bench built in CI. The third form (46062a0) starts at an edge out of
reset and requires at the next edge that the read-word register loads
only where its bank was read two edges before. The synthesized netlists of
both derivative levels are unchanged byte for byte, so the layouts stand.
The unit bench, its mutants, the proof and the smoke run pass, and the
unit bench's mutant that loads a read word one edge early now trips
``bank0_word_late``::

    ERROR: .../mutant_early_load/mrc_align_buffer_deep.sv:341: [ProcAssertFail] concurrent assertion failed
           Time: 2346875  Scope: mrc_align_deep_tb.u_dut.bank0_word_late

DS4 and DS4t signed both levels off again on the same layouts: SIGNOFF OPEN
for the partition (29 passed; open: its setup goal) and SIGNOFF OPEN for
the top (31 passed; open: ``levels``, the partition's open goal), with
the same figures as DS1 and the record judged at both levels.

With this the first full pass is clean of function faults, and the
derivative's RTL is frozen at 46062a0.

Not done in this pass
---------------------

The derivative has no scan-shift, reset-unload, spare-distance,
exception-report or hand-off step yet, and no release run; its outline
has not joined its limits as die-area goals. Its partition setup goal is
open. The top's mutant draw meets its bar exactly (26 of 30): three
survivors are the base's (the weight engine's ``operand_b`` and ``power``
without reset, its held ``no_channel`` flag inverted) and one removes the
reset of the deep buffer's ``from_staging2``, which no port shows.
