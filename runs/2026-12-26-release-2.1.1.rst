Release 2.1.1: the symbol phase across a move
=============================================

One fault of the function, shared by ``mrc_top`` and ``mrc_top_deep``, was
repaired in the acquisition controller: after a move by an odd number of
samples the slicer took the transition sample of every symbol. The
partitions' RTL is unchanged, and the base partition's views equal release
2.0's checksums. Both tops were synthesized and laid out again.

Fault and repair
----------------

MOVE adds one shift to every kept channel's offset in one cycle: 1023 - max
towards raised (2047 - max in the derivative), min towards based. An odd
shift carries every symbol's samples to the other cycle parity, and the
symbol phase kept the value that PHASE had chosen, so the slicer took the
sample between two symbols. With the rectangular waveform of the existing
benches both samples of a symbol are equal and nothing showed; with the
shaped waveform, where the odd sample is (d_i + d_(i+1)) / 2, the symbols
after such a move were right only where neighbours were equal.

The controller now toggles ``symbol_phase`` in V0 + 1, with the offset
loads, when the shift is odd (31b65e2); the reference model does the same.
The specification's Acquisition control and Acquisition timing say so.

=====================  ================================================  ==============================
Run (new bench)        fb505e6 (release 2.1)                             31b65e2 and later
=====================  ================================================  ==============================
symbol phase ``odd``   fails: 56.8% right after the first move (base),   passes: every window 100%
                       56.1% (derivative); phase bit unchanged
symbol phase ``even``  passes                                            passes
symbol phase ``join``  fails: 56.3% right after channel 3 joins (base),  passes
                       57.5% (derivative); phase bit unchanged
=====================  ================================================  ==============================

After the second odd move of ``odd`` the old RTL is right again, since two
odd shifts cancel. The case files of the tops did not change, since none of
their runs makes a move. The partitions' ``workload`` and ``carrier`` run
files, recorded from system runs at 137 MHz, changed from the first odd
move on, where the decisions fed to the partitions keep the new phase; both
partitions' benches pass on them, and the partitions' power over their
``workload`` runs moved from 19.19 to 19.09 mW (base) and from 18.20 to
18.17 mW (derivative).

Layouts
-------

========  =========  ===========  ====================================================
Run       Commit     Level        Outcome
========  =========  ===========  ====================================================
P54       31b65e2    mrc_top      synthesis to GDS, 1 min 33 s at THREADS=8; flow
                                  ``flow``-mode setup -0.325 ns (``scan_en`` loads),
                                  hold +0.099 ns, 0 DRC, 438,898 um2
DP5       31b65e2    deep top     the same, 1 min 30 s; -0.312 ns, +0.105 ns, 0 DRC,
                                  445,662 um2
S32t      31b65e2    mrc_top      sign-off subset (timing, power, routing, crossings,
                                  clocks and the rest of the record set): setup
                                  +0.730 ns, hold +0.097 ns, 87.21 mW
DS7t      31b65e2    deep top     the same: +0.375 ns, +0.087 ns, 83.79 mW
========  =========  ===========  ====================================================

The partitions were synthesized again, since their synthesis reads every
RTL file, and gave the same netlists; no later stage of either partition
ran. The top's layout is the stock flow of release 2.1, routed ECO stage
included; no ECO script or metal-change patch was written for this
release. ``make reset-unload-mutants`` on these layouts caught both
registers without reset that the top's mutant draw leaves
(``u_weight_engine.operand_b`` and ``power``, 32 and 128 flops).

Release run R17
---------------

R17 cloned b6c2f89 into an empty folder with an empty build folder and ran
``make signoff THREADS=8`` and then ``make handoff THREADS=8``. The tops'
final DEF and GDS are byte for byte those of P54 and DP5, and the layout
pictures in ``doc/images`` were drawn from them.

Base (``--release``): ``base-unchanged`` found all seven partition files
equal to release 2.0's checksums; SIGNOFF PASS ``mrc_channel`` (31 passed)
and SIGNOFF PASS ``mrc_top`` (33 passed), with ``lock``, ``frozen``,
``record`` and the goals judged; every own step passed (flat timing, clock
report, port budgets, path classes, power table, IR sum, scan shift, reset
unload, exception report, spare distance, outline, floorplan, hand-off
views and the back-end faults).

================================================  ==================
Figure (base top unless named)                    R17
================================================  ==================
Setup / hold slack, sign-off                      +0.730 / +0.097 ns
Partition setup / hold                            +0.107 / +0.097 ns
Flat timing, setup / hold                         +0.190 / +0.099 ns
Block power, partition power                      86.85, 19.10 mW
Top's own clock network                           2.55 mW
``clk_core`` insertion, skew, slow                2.327, 0.272 ns
Static IR drop, VDD / VSS, both levels            0.182% / 0.228%
Port budgets, least margin                        0.217 ns (``scan_out``)
Spare distance, top / partition                   161 / 168 um
Top logic cells placed, spares                    26,930; 708 and 16 revision cells
Coverage, lines / branches                        96.2% / 93.8%
Mutants, all / control (system bench alone)       26 of 30, 18 of 20
================================================  ==================

The top's release draw leaves operand_b and power without reset (caught by
``make reset-unload-mutants`` on these layouts), ``no_channel`` inverted
where every path overwrites it before it is read, the reset bypass's select
stuck at 0 and the mask load at the end of a move (both caught by the
extra benches outside a release: CI's draw at b6c2f89 catches them with
``mrc_port_reset_tb`` ``test_mode`` and ``mrc_acquisition_tb`` ``far``), and
``gain != 0`` stuck at 1 in the engine's Q-weight write (number 113, new in
the draw since the RTL's lines moved). That mutant writes channel 0's Q
weight to 0 in the one SELECT cycle of an update whose G is 0; such an
update loads nothing (specification, Weight engine), and the next update
with G > 0 writes every channel's weight again before its load, so by
reasoning it changes no port. No test catches it.

Derivative (ordinary bars): SIGNOFF OPEN ``mrc_channel_deep`` (29 passed;
open: the listed setup goal, +0.034 ns against +0.10 ns) and SIGNOFF OPEN
``mrc_top_deep`` (31 passed; open: ``levels``, the partition's goal); its
own steps passed (flat timing, clock report, IR sum, port budgets, the
floorplan check and the faults of the last two). Top: setup +0.375 ns,
hold +0.087 ns, 83.67 mW, flat timing +0.051 / +0.105 ns, ``clk_core``
insertion 2.140 ns and skew 0.250 ns, own clock network 2.58 mW, IR drop
0.188% / 0.184%, coverage 98.6% / 97.4%, mutants 26 of 30 and 20 of 20;
the bypass select stuck at 0 (number 8) is caught only by the port-reset
bench's ``test_mode``, so the system bench alone catches 25 of 30.
Partition: +0.034 / +0.074 ns, 18.17 mW, mutants 28 of 30 and 17 of 20.

``make signoff`` printed "both products passed" (rc 0) and ``make handoff``
wrote 34 files, all four view checks passing; the run took 6,871 s.
``.ci/run`` passed from a clean clone of b6c2f89 with an empty HOME while
R17 ran beside it (40 passed, 0 failed, 15 min 25 s).
