Release 2.1.2: the symbol phase at an acquisition stop
=======================================================

One fault of the function, shared by ``mrc_top`` and ``mrc_top_deep``, was
repaired at the hand-over from the acquisition controller to the register
file: a stop performed in the cycle of an odd move's offset load kept the
shifted offsets with the old symbol phase. The partitions' RTL is
unchanged, and the base partition's views equal release 2.0's checksums.
Both tops were synthesized and laid out again.

Fault and repair
----------------

When ``acq_enable`` goes from 1 to 0 the register file copies the live
values into ``OFFSET_k``, ``MANUAL`` and the ``WEIGHT`` registers. It took
the offsets, loop enables and weights as the partitions' next port values
(those of the cycle after the write), but the mask and the symbol phase as
the combiner held them in the write cycle. Release 2.1.1 toggles the phase
in V0 + 1 of a move by an odd shift, the cycle in which the offsets are
loaded, so a stop performed in V0 + 1 kept the shifted offsets with the
phase from before the move. After the host wrote ``MANUAL`` back with the
phase it read, 56.6% of the symbols were right (55.7% in the derivative);
with bit 8 inverted every symbol was right. The same split applied at every
cycle in which the controller changes the mask or the phase (end of PHASE,
a channel joining the mask, a move).

The register file now takes the mask and the phase one cycle after the
write (``stop_capture``), when the controller's registers hold the values
that it gave them at the write, and both tops keep the combiner on the
controller's mask and phase through that cycle, so the combiner and the
registers agree from then on (dc0e7f6). The loop enables, offsets and
weights are taken as before. A ``MANUAL`` write in that cycle, which the
register port's handshake cannot bring so soon, would win. The reference
model does the same; ``make cases`` wrote every case file again, and none
changed. The interface description's exceptions table names the cycle.

=====================  ================================================  ==============================
Run                    645753d (release 2.1.1)                           dc0e7f6 and later
=====================  ================================================  ==============================
symbol phase ``stop``  fails: the stop in V0 + 1 reads 1023, 923, 823    passes: every trial 100%
                       (2047, 1847, 1647) with the old phase; 56.6%
                       right after the write-back (55.7% derivative),
                       at 6.25 ns and 7.30 ns
``odd``, ``even``,     pass                                              pass
``join``
=====================  ================================================  ==============================

A stop in the cycle before V0 now leaves the mask 0000 with the loop
enables 0111, since MOVE clears the controller's mask in V0, the cycle
after that write; release 2.1.1 left 0111 with 0111. A stop during MOVE
ends the write suppression after a move towards raised, so symbols can
reach the decoder port a second time; the ``stop`` run prints this and does
not check it. Both are listed in the verification page.

Layouts and the port budgets
----------------------------

========  =============  ===========  ====================================================
Run       Commit         Level        Outcome
========  =============  ===========  ====================================================
P55       dc0e7f6        mrc_top      synthesis to GDS at THREADS=8; flow setup -0.385 ns
                                      (``flow``-mode ``scan_en`` loads), hold +0.108 ns,
                                      0 DRC, 440,602 um2
DP6       dc0e7f6        deep top     the same; -0.244 ns, +0.101 ns, 444,751 um2
S33t      dc0e7f6        mrc_top      sign-off subset (the record set): setup +0.607 ns,
                                      hold +0.086 ns, 87.52 mW, 21,236 synthesized cells
DS8t      dc0e7f6        deep top     the same: +0.362 ns, +0.094 ns, 83.77 mW
R18       5c79e18        both         release run, failed at the port budgets (below)
P56       working tree   mrc_top      first budget bound (below): ECO, final and GDS
                                      again; -0.396 ns, +0.108 ns, 444,084 um2
DP7       working tree   deep top     the same; the ECO left -1.378 ns against its
                                      bounds; final -0.252 ns, +0.101 ns, 444,909 um2
P57       b2a7ae2        mrc_top      the bound of b2a7ae2: -0.385 ns, +0.108 ns,
                                      440,627 um2
DP8       b2a7ae2        deep top     the same: -0.257 ns, +0.098 ns, 447,453 um2
S34t      b2a7ae2        mrc_top      sign-off subset: +0.601 ns, +0.086 ns, 87.51 mW
DS9t      b2a7ae2        deep top     the same: +0.376 ns, +0.094 ns, 83.85 mW
========  =============  ===========  ====================================================

The partitions were synthesized again and gave the same netlists; the
base partition's files equal release 2.0's checksums after every one of
these layouts, and no later stage of either partition ran.

R18 cloned 5c79e18 into an empty folder and ran ``make signoff THREADS=8``.
Under ``--release`` it gave SIGNOFF PASS ``mrc_channel`` (31 passed) and
SIGNOFF PASS ``mrc_top`` (33 passed), and the derivative's levels came out
as listed (partition OPEN on its setup goal, top OPEN on ``levels``). Its
own steps failed twice: ``make port-budgets`` found the base top's wire
into ``loop_ki`` 3.160 ns outside the partition against its 3.1 ns budget,
and ``make port-budgets-deep`` found ``scan_in`` at 4.215 ns against 4.2 ns.
The partition's view sees only its inside path from the pin, whose slack
hid the late wires, and the top's routed ECO bounded only the ADC inputs
(release 2.0.1). ``make handoff`` was not run.

The ECO now holds every partition input with a budget to it
(``flow/lib/partition_budgets.tcl``; layout flow, Clock trees, routing and sign-off). A first version
(P56, DP7) gave every input the ADC inputs' bound, the budget plus the
partition's latency and the uncertainty as a maximum delay. The check of
such a bound at a partition pin still subtracts the view's setup time,
which at a register-driven input is most of the partition's inside path
(2.25 ns at the derivative's ``delay_offset``): the base repair met it by
pulling those wires about 1.5 ns inside their budgets for 3,500 um2 of
cells, and the derivative's repair stopped at -1.378 ns. The committed
version (b2a7ae2) computes each pin's arrival limit from the budget,
the capture clock at the partition's clock pin and the partition's mean
latency, less 0.1 ns, and shortens the pin's period by exactly the
difference to the view's check. ``make port-budgets`` then passed on P57
(``loop_ki`` 2.120 ns; least input margin 0.477 ns at ``adc_q``, least
margin of all 0.139 ns at the output ``wsample``, which the bound does not
touch) and ``make port-budgets-deep`` on DP8 (``scan_in`` 3.751 ns; least
input margin 0.449 ns at ``scan_in``, of all 0.136 ns at ``wsample``). The
message of b2a7ae2 calls the derivative's 0.449 ns its least margin; it is
the least input margin.

Release run R19
---------------

R19 cloned 17ebb14 into an empty folder with an empty build folder and ran
``make signoff THREADS=8`` and then ``make handoff THREADS=8``. The tops'
final DEF and GDS are byte for byte those of P57 and DP8, and the layout
pictures in ``doc/images`` were drawn from them.

Base (``--release``): ``base-unchanged`` found all seven partition files
equal to release 2.0's checksums; SIGNOFF PASS ``mrc_channel`` (31 passed)
and SIGNOFF PASS ``mrc_top`` (33 passed), with ``lock``, ``frozen``,
``record`` and the goals judged; every own step passed (flat timing, clock
report, port budgets, path classes, power table, IR sum, scan shift, reset
unload, exception report, spare distance, outline, floorplan, hand-off
views and the back-end faults).

================================================  ==================
Figure (base top unless named)                    R19
================================================  ==================
Setup / hold slack, sign-off                      +0.601 / +0.086 ns
Partition setup / hold                            +0.107 / +0.097 ns
Flat timing, setup / hold                         +0.190 / +0.101 ns
Block power, partition power                      87.14, 19.10 mW
Top's own clock network                           2.55 mW
``clk_core`` insertion, skew, slow                2.245, 0.291 ns
Static IR drop, VDD / VSS, both levels            0.180% / 0.228%
Port budgets, least margin                        0.139 ns (``wsample``)
Spare distance, top / partition                   191 / 168 um
Top logic cells placed, spares                    26,790; 708 and 16 revision cells
Coverage, lines / branches                        96.2% / 93.6%
Mutants, all / control (system bench alone)       26 of 30, 19 of 20
================================================  ==================

The top's release draw leaves ``operand_b`` and ``power`` without reset
(caught by ``make reset-unload-mutants`` on layouts identical to R19's),
``no_channel`` inverted where every path overwrites it before it is read,
the reset bypass's select stuck at 0 (8) and the mask load at the end of a
move (92); CI's draw at 17ebb14 catches the last two with
``mrc_port_reset_tb`` ``test_mode`` and ``mrc_acquisition_tb`` ``far``.
Release 2.1.1's survivor 113 is no longer drawn.

Derivative (ordinary bars): SIGNOFF OPEN ``mrc_channel_deep`` (29 passed;
open: the listed setup goal, +0.034 ns against +0.10 ns) and SIGNOFF OPEN
``mrc_top_deep`` (31 passed; open: ``levels``, the partition's goal); its
own steps passed (flat timing, clock report, IR sum, port budgets, the
floorplan check and the faults of the last two). Top: setup +0.376 ns,
hold +0.094 ns, 83.74 mW, flat timing +0.051 / +0.098 ns, ``clk_core``
insertion 2.101 ns and skew 0.227 ns, own clock network 2.86 mW, IR drop
0.188% / 0.239%, coverage 98.6% / 97.2%, mutants 26 of 30 and 20 of 20
(25 of 30 by the system bench alone). Partition: +0.034 / +0.074 ns,
18.17 mW, mutants 28 of 30 and 17 of 20.

``make signoff`` printed "both products passed" (rc 0) and ``make handoff``
wrote 34 files, all four view checks passing; the run took 7,576 s.
``.ci/run`` passed from clean clones with an empty HOME of 5c79e18 (40
passed, 0 failed, 19 min 48 s, beside R18), of 17ebb14 (40 passed, 0
failed, 25 min 20 s, beside R19) and of 07d6f00 (40 passed, 0 failed,
24 min 31 s), which adds only documents to 17ebb14. CI's draw of the base
top at 17ebb14 catches mutants 8 and 92 with the extra benches.
