Runs P19, P20, S16 and S17: the first base layout for release 1.3
=================================================================

Release 1.3 lays both levels out from RTL again, with release 1.2.1's
outline, pin shapes and pin order, and with the spare cells placed in the
placement stage. P19 (partition) and P20 (top) are the first runs of that
flow, on the release 1.2.1 RTL, since the gated RTL is not in yet. They ran
from an empty ``build/mrc_channel`` and ``build/mrc_top``, one stage target
after the other at four threads, with the layout scripts of 5a37243.
S16 and S17 are ``signoff run signoff/LEVEL.toml --only frozen,slack`` on
their final layouts, against release 1.2.1's final DEFs. That start was
seeded from a copy of a release build of bb33edd, and ``make frozen-start``
then ran the release's own ``make layouts`` on it and matched all four
checksums. The same rule, given an empty folder, cloned bb33edd, rebuilt
releases 1.0, 1.1.1, 1.2 and 1.2.1 in 440 s at eight threads and matched
them too.

Three faults were met and fixed before these runs:

* The pin placer, given the release 1.2.1 netlist, put 140 of the
  partition's 158 signal pins elsewhere than release 1.2.1 has them
  (``pin adc_i[0] was [('Metal4', 213500, 0, 213700, 720)], is [('Metal4',
  224060, 0, 224260, 720)]``). The floorplans now take the die and every
  pin shape from ``flow/LEVEL/outline.tsv``.
* Placement's tie repair gave the revision bits' loads new tie cells, and
  the spare step found none of the 16 revision cells (``spares: found 0
  revision cells, not 16``). The floorplan now holds them.
* Added before the timing-driven placement, the spares moved 192 um from
  their seeds at the median, and a logic cell of the top was 310 um from
  its nearest spare ``a22oi_1``. They are now added after it. A global
  connect in the spare step also hooked the supply fault's SRAM pin back
  on, so that fault passed the stage; the spares' supplies are now joined
  one by one.

Stage times and figures
-----------------------

Setup is the slow corner and hold the worse corner, in ns, from the flow's
own timing. The partition's placement misses by 0.326 ns and the top's tree
by 0.163 ns, and both are repaired at global routing. Neither eco stage
found anything to repair.

==========  =========  =======================  ============  ================
Stage       Partition  Partition setup / hold   Top           Top setup / hold
==========  =========  =======================  ============  ================
synthesis   5 s        12,946 cells             6 s           20,822 cells
floorplan   0 s        starting use 0.520       1 s           spine at 0.432
grid        1 s                                 1 s
placement   11 s       -0.326 / -               13 s          +1.171 / -
tree        12 s       +0.348 / +0.101          36 s          -0.163 / +0.100
route       27 s       +0.121 / +0.102          35 s          +0.165 / +0.093
eco         4 s        +0.353 / +0.097          15 s          +0.439 / +0.068
finish      4 s        +0.353 / +0.097          15 s          +0.439 / +0.068
GDS         7 s                                 15 s
views       6 s
==========  =========  =======================  ============  ================

The route has no DRC violation and no antenna violation at either level.
The placed cells without fill are 16,279 in the partition (384 of them
spares and ties) and 25,528 in the top (628 spares and ties, 385 diodes).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 43 s
    PASS  frozen       4 of 4 items passed, 39 s
    figures: period_ns=7.3 setup_slack_ns=0.36283 hold_slack_ns=0.059414
    SIGNOFF PARTIAL mrc_channel (not signed off): 2 passed; ...
    PASS  frozen       4 of 4 items passed, 63 s
    PASS  slack        45 of 45 items passed, 107 s
    figures: period_ns=7.3 setup_slack_ns=1.1209 hold_slack_ns=0.068255
    SIGNOFF PARTIAL mrc_top (not signed off): 2 passed; ...

=====================================  ================  ================  ================  ================
Figure                                 1.2.1, partition  P19 / S16         1.2.1, top        P20 / S17
=====================================  ================  ================  ================  ================
Setup slack, sign-off                  +0.185 ns         +0.363 ns         +0.239 ns         +1.121 ns
Hold slack, sign-off                   +0.098 ns         +0.059 ns         +0.049 ns         +0.068 ns
Cell area, flow                        279,824 um2       278,293 um2       424,461 um2       410,165 um2
Spares and ties, share of logic cells  384, 2.4%         384, 2.4%         628, 2.3%         628, 2.6%
Farthest logic cell from a spare       182 um            165 um            176 um            175 um
=====================================  ================  ================  ================  ================

The top's setup is back near release 1.0's +1.222 ns, since the read path
that release 1.2's patch rebuilt is synthesized whole again. The partition's
sign-off hold (+0.059 ns) is 0.038 ns below the flow's.

Own checks on these layouts: ``check-outline``, ``check-floorplan``,
``spare-distance``, ``spare-lists``, ``handoff`` (with the scan description:
32 and 179 spare flops on no chain), ``check-views``, ``reset-unload`` (0
mismatching flops at both levels), ``flat-timing`` (``func`` slow setup
+0.353 ns, hold +0.068 ns at the fast corner), ``clock-report`` (``clk_core``
insertion 2.042 ns and skew 0.258 ns at the slow corner, hold buffers 0.37%
and 0.60%), ``scan-shift`` (all 20 chains), ``check-flow-faults``,
``equivalence-mrc_channel``, ``early-channel``, ``early-top``, and the bad
inputs of the spare, scan description, reset unload, view, outline, scan
shift, clock report, IR sum, flat timing and exception checks all passed.
The exception report first failed the partition's ``shift`` mode on two
slacks that moved by 35 fs when timed again with no exception
(``slack 35.66924279123843 becomes 35.669207264100635``); it now counts a
change from 1 ps on (7f472c2) and passes.

Power, from ``--only power,goals`` on the partition: 17.527 mW against the
goal of 16.3 mW, which waits for the gated RTL, and against release 1.2.1's
17.095 mW. Most of the difference is the clock network, 2.88 mW against 2.53 mW:
the tree builder made 479 clock buffers here (leaves of 5 to 7 sinks) where
release 1.0's placement gave 354 (leaves of 8). The same placement without
the spares gave 565, so the spares are not the cause.

Not run here: the whole sign-off of either level, the IR sum (it reads
sign-off's drop) and the four-state run (RTL only).
