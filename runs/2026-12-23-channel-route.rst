Partition routed, and its first sign-off
========================================

The partition went from placement through the clock tree, global and
detailed routing and an ECO stage to GDS in about 30 s after placement. The
clock tree builder gave 2,244 sinks and 813 buffers, 0.94 to 1.12 ns from the
partition's clock pin at the slow corner.

Global routing had no overflow (45 edges over the adjusted capacity, all
with free tracks), so detailed routing started at once. After extraction the
fast corner missed hold by 0.048 ns on paths into the SRAMs' address and data
pins, which the repair at global route had met on estimated wires. The ECO
stage repaired hold on the routed database with the extracted parasitics and
met it at +0.096 ns with 18 um2 more buffers.

==========================  =================  ==============
Figure                      Before the ECO     After the ECO
==========================  =================  ==============
Setup WNS, slow             +0.405 ns          +0.405 ns
Hold WNS, slow / fast       +0.085 / -0.048    +0.286 / +0.096
Hold buffers                1,441 um2          1,459 um2 (0.53% of cell area)
Router violations           0                  0
==========================  =================  ==============

The first whole sign-off of this database passed every layout, deck and
timing check and failed only two:

::

    PASS  drc          3 of 3 items passed, 546 s
    PASS  rtl          7 of 7 items passed, 655 s
    FAIL  mutants      1 of 2 items passed, 751 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.19416 hold_slack_ns=0.086281 ...

Sign-off's setup slack (0.194 ns) is below the flow's (0.405 ns) because it
extracts the slow corner with more capacitance; the worst path runs into an
SRAM address pin. The mutant survivors were answered with a better loop-gain
run (see doc/verification.rst, "Mutants"), which raised the draw to 26 of 30.
The record check needs a recorded run, made once the figures settle.
