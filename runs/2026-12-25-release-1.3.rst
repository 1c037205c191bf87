Release 1.3: gated clocks in a new base layout
==============================================

Release 1.3 lays both levels out from RTL again, with release 1.2.1's
outline, pin shapes and pin order, and gates the clocks of held and idle
registers. The function is unchanged: both locked testbenches pass on the
RTL, and the test case files differ from release 1.2.1's only in the two
``REVISION`` reads of ``stalls``::

    -00001201
    -00001201
    +00001300
    +00001300

``tests/channel/generate.py`` wrote the partition's 24 files again with no
change.

Ranking and the groups chosen
-----------------------------

``make ranking`` simulated the RTL of release 1.2.1 on each level's power
run and counted, for each register signal, the clock edges at which it
changes (``runs/ranking/``). The partition's run is its whole workload run
(97,971 edges), the top's the workload's last 16,384 cycles. The groups
below are held for nearly every edge, and each is at least 8 flops:

===========  =====================================================  =====  =========================
Level        Group                                                  Flops  Changes in the run
===========  =====================================================  =====  =========================
partition    ``u_weight_multiply.weight_i``, ``weight_q``           24     3 edges
partition    ``u_align_buffer.offset``                              10     65 edges
partition    ``u_loop_filter.kp``, ``ki``                           32     1 edge
partition    ``u_accumulators.stat``                                32     28 edges
partition    ``u_loop_filter`` products, integrator and control     102    0.17 to 0.34 of the edges
top          ``weight_port``                                        96     2 edges
top          ``offset_port``                                        40     0
top          ``loop_kp_port``, ``loop_ki_port``                     32     0
top          ``u_combiner.window_stat``                             128    4 edges
top          correlator sequencer and best metric                   56     0
top          acquisition state and counters                         159    0
top          acquisition ranking stage (``pair_*``)                 70     1 edge
===========  =====================================================  =====  =========================

The loop filter's registers change in every tracking cycle and are held
only while the loop is open, so their gate follows the error rather than
a decision (specification, Clock gates). The phase detector's error and
alignment line change in every tracking cycle and are not gated. The
weight engine's registers, the register file and the correlator's lag bank
were gated already. ``u_combiner.window_stat`` was not among the planned
groups; the ranking shows it held for all but 4 edges. ``loop_port`` (4
flops) and the acquisition's ``strongest`` (2) are below the 8-flop floor.

Power window
------------

Release 1.2.1's top configuration named no power window, so its power
check counted the whole workload run, not the last 16,384 cycles that the
documents gave. Release 1.3 names that window (``from_ns =
"window_from_ns"``), and the power check was run again on R7's layouts
with it (run W1): 81.48 mW, against 81.75 mW over the whole run. The
before-and-after table below compares the two releases over the window.

Layout runs
-----------

P21 was the first layout of the gated RTL with the base flow of P19 and
P20. The partition came out at 16.48 mW against its 16.3 mW goal: its
registers fell by 0.89 mW, but its clock network rose by 0.31 mW, because
the tree builder's timing-driven clusters left most leaves at 5 to 7
sinks (483 buffers, against 354 in release 1.2.1)::

    [INFO CTS-0016]     Fanout distribution for the current clock = 1:7, 2:6, 3:6, 4:32, 5:88, 6:166, 7:27, 8:57..

P22a clustered the sinks by place alone (``-no_timing``): 363 buffers,
almost all leaves at 8 sinks, skew 70 ps against 182 ps. The partition's
power fell to 16.08 mW, but two SRAM data inputs missed hold by 0.138 ns
after routing, because the ECO's one round repaired them on estimated
wires. P22 repairs in rounds on the extracted wires and met every target
(table below).

P23 to P27 added the drawn top trunk, the SRAM registers at their pins and
the clock-gate groups at both levels. The partition's power fell a further
0.2 mW with smaller tree buffers, but its setup went to +0.185 ns (P23),
+0.178 ns (P24, with a buffer at an SRAM enable whose detoured wire had
1.14 ns of slew), a 2.8 ns miss at global routing (P25, with spare plans
written again from the new placement) and a 0.33 ns miss (P26, one spare
group added by hand). The worst path runs from a write address register,
fixed at the SRAM pins, through the read range logic to the other bank's
``B_MEN``. At the top the trunk cost setup and power: +0.502 ns and
9.18 mW in P23, and +0.316 ns and 9.37 mW in P27 with P22's partition,
against +0.914 ns and 8.69 mW in P22 with the tree builder's tree; P27 also
left a port buffer 206 um from a spare. Release 1.3 is built with P22's
layout scripts. The trunk, the registers at the SRAM pins and the gate
groups stay open.

=====================  ===========  ===========  ===========  ===========  ===========  ===========
Run, commit            Partition    Partition    Partition    Top own      Top setup    Top hold
                       power        setup        hold         power
=====================  ===========  ===========  ===========  ===========  ===========  ===========
P21, 3738870           16.484 mW    +0.457 ns    +0.086 ns    8.692 mW     +0.928 ns    +0.079 ns
P22a, 41a27a5          16.075 mW    +0.331 ns    -0.138 ns
P22, 7d1cfe8           16.079 mW    +0.331 ns    +0.099 ns    8.685 mW     +0.914 ns    +0.101 ns
P23, e74e2f5           15.872 mW    +0.185 ns    +0.066 ns    9.176 mW     +0.502 ns    +0.100 ns
P24, 7fcc745           15.903 mW    +0.178 ns    +0.088 ns    9.139 mW     +0.594 ns    +0.066 ns
P27, trial             16.079 mW    +0.331 ns    +0.099 ns    9.369 mW     +0.316 ns    +0.075 ns
=====================  ===========  ===========  ===========  ===========  ===========  ===========

The figures are sign-off's, from ``--only power,goals,slack,clocks,electrical``
runs; the top's own power is its figure in those runs, where the partitions
count for nothing. P23 also failed ``electrical`` at two SRAM enables. P25
and P26 were judged by the flow's own timing only (partition -2.848 ns and
-0.327 ns). P27 ran on a working tree with P22's partition scripts and
P24's top scripts.

Mutant draws
------------

M5 and M6 drew both levels' mutants on the gated RTL, judged by the locked
testbenches alone, with coverage: the partition caught 26 of 30 (bar 26)
and 19 of 20, with 100% of lines and branches, and the top 26 of 30 and 19
of 20, with 98.1% of lines and 96.7% of branches. Sign-off's proof replaced
the top's gate-opening mutants (the pair stage's enable stuck at 1, both
``stat`` compares stuck at 1); the partition's ``error != 0`` term stuck at
1 in the loop filter's enable stayed a survivor, undecided, beside
``error_history`` without reset, which ``make reset-unload-mutants`` catches
(both flops read wrong). The release run drew the same mutants with the
same verdicts.

Sign-off and the release run
----------------------------

S18 and S19 ran ``make signoff`` with ``--record`` on the working tree at
f1fbb16, with P22's layout scripts, and renewed ``signoff.csv`` (5008ba9).
A merge of release 1.2.1's close-out had dropped the partition's frozen
table from its include, so S18 judged ``frozen`` not applicable; 58eefff
put it back. R8 ran ``make signoff THREADS=8`` and ``make handoff`` in a
fresh clone of 5008ba9 beside the working checkout, with build linked to
an empty folder. It built release 1.2.1's layouts from 80d96e1 and matched
``flow/release-1.2.1.md5``, laid both levels out from RTL and ran both
sign-offs under ``--release``::

    PASS  frozen       4 of 4 items passed, 75 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=16.079 period_ns=7.3 setup_slack_ns=0.33123 hold_slack_ns=0.098683 ...
    SIGNOFF PASS mrc_channel: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    figures: ... power_mw=73 period_ns=7.3 setup_slack_ns=0.9142 hold_slack_ns=0.10096 ...
    SIGNOFF PASS mrc_top: 33 passed; not applicable: faults

R8's final DEFs of both levels equal S18's and S19's byte for byte.
``make signoff`` exited 2 because one own check failed, and ``make
handoff`` then wrote 34 files and exited 0::

    signoff: signoff-mrc_channel  passed
    signoff: signoff-mrc_top      passed
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: power-table          passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: reset-unload         passed
    signoff: exception-report     passed
    signoff: spare-distance       FAILED
    signoff: check-outline        passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed

The own checks' lines (``runs/excerpts/``)::

    flat timing: every mode and corner meets
    pass  mrc_top clock network power, 654 buffers        2.298 mW (at most 3.500)
    scan shift: pass, 20 chains
    reset unload: both levels pass
    spare distance: FAIL, type sg13g2_inv_2: logic cell u_output_buffer.dec_data[20]$_DFF_PP0_ is 251.1 um (Manhattan) from its nearest spare, over the bound of 200 um

The spare distance miss is open. The plans are release 1.1.1's layout's,
and release 1.3's top places the output buffer's decoder-side registers
farther from the groups. A plan written from release 1.3's top placement
moved the misses to repair buffers that routing adds after the spares are
placed (``rebuffer4074``, 283 to 292 um); in the partition the same renewal
cost 2.8 ns of setup (P25). No further attempt fitted in the release.

Before and after
----------------

From ``make power-table``, release 1.2.1 over run W1's windows::

    mrc_channel  registers      2272   2274   8.122   7.200   -0.922  -11.4 %
    mrc_channel  clock network  357    371    2.529   2.447   -0.082   -3.2 %
    mrc_channel  level          43857  44235  17.095  16.079  -1.016   -5.9 %
    mrc_top      registers      3084   3085   6.434   3.110   -3.325  -51.7 %
    mrc_top      clock network  585    705    3.379   2.298   -1.081  -32.0 %
    mrc_top      own            73502  72892  13.101  8.685   -4.416  -33.7 %
    mrc_top      level          73506  72896  81.482  73.000  -8.481  -10.4 %

Not checked: the register groups kept together and the SRAM registers at
their pins (left out); the clock trunk drawn by script (left out).
``.ci/run`` passed with an empty HOME from a fresh clone of 5008ba9 in
610 s.
