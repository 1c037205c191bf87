Release 2.0.1: the centre channel within 25 um
==============================================

The requirements allow plain channels of at most 25 um between the
partitions. Releases 1.0 to 2.0 left 25.44 um between the partition
columns, because the top's floorplan gave the channel what the die left and
stopped only on a channel under 25 um, and ``make check-floorplan`` failed
only on a narrower one. Release 2.0.1 keeps the die, the pin shapes and the
pin order, and moves the east column one site west. The partition and both
synthesized netlists are release 2.0's.

The channel before and after
----------------------------

The floorplan check, on release 2.0's placed top (R11's layout, with the
corrected rule) and on release 2.0.1's (R13)::

    FAIL partitions: the centre channel is 25.44 um, over 25.0 um
         die 2601.12 x 1799.28 um, partition 1267.68 x 646.38 um, spine 2560.80 x 461.16 um
         centre channel 25.44 um (at most 25.0 um)

    PASS partitions
         die 2601.12 x 1799.28 um, partition 1267.68 x 646.38 um, spine 2560.32 x 461.16 um
         centre channel 24.96 um (at most 25.0 um)

The floorplan stage logs ``centre channel 24.96 um, margins 20.16 um west
and 20.64 um east``. ``make check-floorplan-fault`` moves ``u_channel1``,
``u_channel3`` and the output buffer's SRAM stack 0.48 um east in a copy of
the placed top, which is release 2.0's arrangement, and requires that rule
and no other to fail.

Every other rule of the check was read again for the direction that the
requirements or the plan give it:

=====================================  ===================================  ================================
Rule                                   Direction in the check               Source
=====================================  ===================================  ================================
Partition aspect                       2:1 within one row (3.78 um)         requirements, item 8   
Partition starting utilization         52% within 0.5%, both ways           requirements, item 8   
Partition placed utilization           at most 70%                          the flow's own ceiling
Partition SRAM arrangement             exact places and orientations        flow guide, floorplans
Channel between stacked partition      at least 40 um                       flow guide, Partition floorplan
SRAMs (not used: side by side)
Cells in an SRAM halo or off the core  none                                 flow guide, floorplans
Partition pins                         south edge; ADC and scan within the  flow guide, floorplans
                                       west quarter; clock and held inputs
                                       within their reach of the middle
Partitions from the die edge           at least 20 um                       flow guide, floorplans
Centre channel                         at most 25 um (was: at least)        requirements, item 8   
Spine height                           at least the SRAM stack and its      flow guide, floorplans
                                       rows
Top SRAM stack                         exact channel, centred within 2 um,  flow guide, floorplans
                                       20 um from the spine's east end
Cells in a channel or off the spine    none                                 flow guide, floorplans
Top pins                               on their edges; north pins within    flow guide, floorplans
                                       100 um of the middle
Routing layers                         signals up to the limit's layer,     limits, ``[routing]``
                                       supply pins on the supply layer
Scan chains                            every scan flop on one chain, the    requirements, item 6
                                       chains of a clock within one flop
=====================================  ===================================  ================================

Only the centre channel had the wrong direction.

Release run R12 and the ADC budget
----------------------------------

P49 laid the top out again from its unchanged netlist (R11's partition,
same die and pins) with the 24.96 um channel, and S28t signed it off with
``--record``: SIGNOFF PASS, setup +0.356 ns. The release run R12 (clean
clone of 90a9416, empty build folder) gave SIGNOFF PASS at both levels
under ``--release``, with ``base-unchanged`` and both floorplan checks
passing, but ``make port-budgets`` failed::

    adc_i            input     4.40     4.404  -0.004     0.014  -0.10  FAIL
    port budgets: adc_i takes 4.404 ns outside against 4.4 ns, earliest 0.014 ns against -0.1 ns

The input was ``u_channel1``'s ``adc_i[0]``. Two things had moved against
R11: the east partitions' registers were clocked 0.084 ns earlier (mean
2.059 against 2.143 ns, since the H delivered 0.974 to 1.001 ns at the
partition pins against 1.067 to 1.090 ns), and the new placement's wire
to ``u_channel1`` was 0.084 ns slower. The top's repair never sees the
budget: the partition's timing view has only the short inside path, and
the flow timed that input with +0.34 ns of slack.

Fix: the top's routed ECO bounds the paths from the ADC ports to the
partitions' ADC pins by the budget plus the partition's own clock latency
and the uncertainty, which leaves the view's 0.10 ns setup as margin
(a2af3af). The ECO logs the worst of these paths at -0.210 ns before its
repair and +0.111 ns after. In P50 the ADC inputs take at most 3.976 ns
outside, and every partition port keeps its budget. S29t renewed the
record (setup +0.431 ns, 87.17 mW).

Release run R13
---------------

R13 built b3f6349 from a clean clone with an empty build folder, in
56 minutes for ``make signoff`` and ``make handoff`` at eight threads. It
built release 1.3's layouts from 1e723f0 (and through them the releases
before) as the frozen start with every checksum list matching, and laid
both levels out from RTL. ``make base-unchanged`` found the partition's
synthesized netlist, final DEF and GDS, abstract and three timing views and
the top's synthesized netlist equal to release 2.0's. Both levels gave
SIGNOFF PASS under ``--release`` (partition 31 passed, top 33 passed), and
every own step passed, ``port-budgets`` and both floorplan checks
included. ``make handoff`` wrote 34 files.

=========================================  ==============  ==============
Top                                        R11 (2.0)       R13 (2.0.1)
=========================================  ==============  ==============
Setup slack, slow corner                   +0.418 ns       +0.431 ns
Hold slack                                 +0.075 ns       +0.083 ns
Power, last 16,384 cycles                  86.96 mW        87.17 mW
Own clock network                          2.52 mW         2.53 mW
Cell area                                  437,105 um2     431,443 um2
Wire length                                1.698 m         1.685 m
ADC inputs, worst time outside (4.4 ns)    4.236 ns        3.976 ns
Least port budget margin                   0.16 ns         0.080 ns
Latest insertion, skew                     2.320, 0.332    2.231, 0.281
Farthest logic cell from a spare           174 um          188 um
=========================================  ==============  ==============

The partition's figures are R11's, since its layout is the same. The
excerpts in ``runs/excerpts/`` are R13's. Not run in R13: the register
ranking, which neither ``make signoff`` nor CI runs.
