Release 2.1: function repairs of the register port and the acquisition
=======================================================================

Five faults of the function, shared by ``mrc_top`` and ``mrc_top_deep``,
were repaired in the register port, the register file's reset values and
the acquisition controller. The partitions' RTL is unchanged, and the base
partition's views equal release 2.0's checksums. Both tops were laid out
again from their new netlists. Each fault has a test of its own in the two
new benches of each top or the port's unit bench, and each test fails on
the RTL of f5246bb and passes on the repaired RTL.

Faults and repairs
------------------

==========================================  ====================================  ===================================
Fault (f5246bb)                             Repair                                Test, f5246bb / repaired
==========================================  ====================================  ===================================
Core-ready flag 2 to 3 ``clk_reg`` edges    ``rst_core_n`` clears its             port reset ``hold`` 6 of 33 cases
late: a held request hangs, a retry after   synchronizer at once; a cut goes to   fail, ``retry`` and ``read`` 44 of
a cut is not acknowledged or takes the      IDLE when ``reg_req`` is low          65 each / all pass (both tops)
cut transfer's ``reg_ack``
Access fields cleared by ``rst_reg_n``      fields without reset, loaded only     unit bench 5,019 of 10,816 cases
while the core may sample them              when a request is taken               fail / pass; ``crossings`` waiver
                                                                                  with a true reason passes
``CORR_THRESHOLD`` reset 100: 42% of        137 (0x0089), from the metric's       acquisition ``threshold``: channel
sweeps without alignment find a channel     exact null tail                       3 at -480 (base), +418 (deep) /
                                                                                  found at its delay
First weights in TRACK from a window of     load from the third update decided    ``first_weights``: -1,018 and
SEARCH and PHASE cycles                     in TRACK                              -1,015 on two channels, 5,895 of
                                                                                  7,863 symbols wrong / right
A move towards raised repeats up to 1,023   writes suppressed through V0 +        ``dark``: 396 (908) words repeated,
samples; moves while the aperture is dark   shift; no move while no missing       429 (941) lost; ``far``: 396
                                            channel is above the floor            (908) repeated / none
==========================================  ====================================  ===================================

Found while repairing
---------------------

* The first port repair (db6fbf6) deadlocked when ``rst_core_n`` fell in
  the high half of ``clk_reg``: the host lowered ``reg_req`` at the falling
  edge, the port reached ABORT only at the next rising edge, and the host's
  retry rose before ABORT could see the low. The ``retry`` and ``read``
  sweeps failed 24 of 65 cases on it and the unit bench 1,200. A cut now
  goes straight to IDLE when ``reg_req`` is already low (00d170b).
* The first move repair (ec249ff) suppressed writes through V0 + shift - 1,
  so a shift of odd length wrote one symbol twice (``far``: shift 823 in
  the base, 1,847 in the derivative). Writes are now suppressed through
  V0 + shift (96030d6).
* The model kept the stopped acquisition's mask in the ``acq_start`` cycle,
  one decoder word more than the RTL after a stop and restart in tracking
  (1,353 against 1,352). The model now clears it while idle (90d1cbc); no
  committed case file changed.
* The layouts of the repaired RTL failed sign-off's ``crossings``: the
  reset synchronizers' test-mode bypass, a conditional assignment, had been
  merged into clock-gate enables, so a raw reset port reached them
  structurally (``rst_dec_n`` to the output buffer's head gate in the base
  top; ``rst_core_n`` to 25 gate enables in the derivative's top). A cone
  evaluation of one such enable showed no dependence on the port with
  ``test_mode`` at 0. The bypass is now a kit ``mux2`` instance (dcd92fa),
  and both tops pass ``crossings``.
* The first release runs: R14 (1742ff5) was stopped when CI's mutant draw
  of the derivative's top caught 25 of 30 against the bar of 26. The one
  survivor that a port can show, the bypass select stuck at 0, is caught by
  the port bench's ``test_mode`` run (cc0087a); R15 (cc0087a) was stopped
  when the base top's control draw showed that ``far`` passed with an empty
  stream after a move, which the run now checks (2b1f002).

Layouts and sign-off before the release run
-------------------------------------------

The partitions' RTL did not change, and every layout of the base partition
equals release 2.0's checksums. The tops were laid out three times:

======  =======  ===========  ==========  ========  =====================================================
Run     Commit   Level        Flow WNS    Area      Outcome
======  =======  ===========  ==========  ========  =====================================================
P51     58669bf  ``mrc_top``  -0.299 ns   441,518   S30t: 31 passed, ``rtl`` failed (the RTL moved on
                                                    during the run); setup +0.700 ns, 87.30 mW
DP2     96030d6  deep top     -0.262 ns   446,484   DS5t: ``rtl`` and ``crossings`` failed; setup
                                                    +0.447 ns
P52     62d7e89  ``mrc_top``  -0.336 ns   446,163   sign-off stopped: ``crossings`` failed
DP3     62d7e89  deep top     -0.427 ns   448,101   sign-off stopped: ``crossings`` failed (25)
P53     dcd92fa  ``mrc_top``  -0.224 ns   439,987   S31t, record: setup +0.546 ns, hold +0.083 ns
DP4     dcd92fa  deep top     -0.365 ns   439,058   DS6t, record: setup +0.328 ns, hold +0.094 ns
======  =======  ===========  ==========  ========  =====================================================

The flow's WNS is its own figure in the ``flow`` mode, on ``scan_en``
paths that no sign-off mode times. The crossing that failed P52's sign-off::

    FAIL  crossings    11 of 12 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_dec_n (asynchronous)
            to u_output_buffer.u_head_gate.u_cell.GATE (clk_dec).

Release run R16
---------------

R16 built commit 2b1f002 from a clean clone with an empty build folder and
ran ``make signoff THREADS=8`` and ``make handoff`` (98 minutes for both
products). ``base-unchanged`` found the partition's seven views equal to
release 2.0's checksums. The base signed off under ``--release`` and the
derivative under the ordinary bars::

    SIGNOFF PASS mrc_channel: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mrc_top: 33 passed; not applicable: faults
    SIGNOFF OPEN mrc_channel_deep (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mrc_top_deep (not signed off): 31 passed; open: levels; not applicable: frozen, faults
    signoff: both products passed

Every own step of both products passed (flat timing, clock report, port
budgets, path classes, power table, IR sum, scan shift, reset unload,
exception report, spare distance, outline, floorplan, hand-off, views and
every fault check). The derivative's open items are its partition's setup
goal, listed in ``signoff/pending``, and the top's ``levels``, which reads
that verdict.

==========================================  ================  ================  ================
Figure                                      R13 (2.0.1)       R16, base         R16, derivative
==========================================  ================  ================  ================
Top setup, slow corner (goal +0.25 ns)      +0.431 ns         +0.546 ns         +0.328 ns
Top hold                                    +0.083 ns         +0.083 ns         +0.094 ns
Partition setup, hold                       +0.107, +0.097    +0.107, +0.097    +0.034, +0.074
Flat timing, setup and hold                 +0.190, +0.095    +0.190, +0.100    +0.051, +0.100
Block power at 160 MHz (goal 90.0 mW)       87.17 mW          87.30 mW          83.44 mW
Top's own clock network (limit 3.5 mW)      2.53 mW           2.58 mW           2.56 mW
``clk_core`` insertion, skew, slow          2.231, 0.281 ns   2.152, 0.272 ns   2.133, 0.252 ns
IR drop summed, VDD / VSS                   0.180 / 0.228%    0.215 / 0.284%    0.169 / 0.192%
Top cells synthesized                       20,998            21,218            21,304
Top coverage, lines / branches              98.1 / 96.7%      96.3 / 94.1%      98.5 / 97.4%
Top mutants, all / control                  27/30, 20/20      26/30, 19/20      26/30, 20/20
Port budgets, least margin                  0.080 ns          0.123 ns
Top spare distance (limit 200 um)           188 um            174 um
==========================================  ================  ================  ================

The base top's coverage and mutants are judged by the design's own bench
alone under ``--release``; the derivative's count the extra benches as
well, and by its own bench alone its top caught 25 of 30 (83.3%), under the
bar of 85% that a release would apply. The survivors of both tops' draws
are two registers without reset in the weight engine (``make
reset-unload-mutants``, run afterwards on R16's base layouts, caught all 32
flops of ``operand_b`` and all 128 of ``power``), the deep buffer's
``from_staging2`` without reset, and a condition of ``no_channel`` whose
changes are overwritten before the flag is read; the base's own bench also
leaves the bypass select and the mask load at the end of a move, which the
extra benches catch.

Not run or not checked
----------------------

* The extra benches run in sign-off's coverage and mutant checks and in CI,
  not in its ``bench`` check, and a release does not count them.
* ``port_reset`` cannot show the part-cleared fields in a zero-delay
  simulation; the unit bench's field check and the crossing check stand for
  that fault.
* The derivative still has no scan-shift, reset-unload, spare-distance,
  exception-report or hand-off step.
* A move by an odd number of samples puts the slicer on the other sample of
  each symbol, since PHASE is not repeated after a move; this was found by
  reasoning and is not changed.
* The excerpts in ``runs/excerpts/`` and ``runs/excerpts/deep/`` are R16's,
  by ``scripts/run_excerpts.py``, except ``eco.txt``,
  ``metal_dry_run.txt`` and ``metal_paths.txt``, which name their own runs.
