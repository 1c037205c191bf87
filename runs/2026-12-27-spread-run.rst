Release run R20: the spread run
===============================

Cause
-----

REBASE keeps a found channel only while the spread of the kept relative
offsets stays within the range (specification, Acquisition control). No
run had a found channel that REBASE must drop: ``threshold`` keeps all
four, ``far`` puts channel 3 where no pass finds it, and the case files'
spreads stay within 1,023 samples. A controller whose REBASE keeps every
found channel (``test_keep`` in ``rtl/mrc_acquisition.sv`` with ``||`` for
its first ``&&``) therefore passed every bench of both products.

Fix
---

The acquisition bench has a run ``spread`` with channels 1 to 3 at
relative offsets +400, -700 and 0 (twice that in the derivative), which
are found in passes 0, 1 and 0; keeping channel 2 would spread the offsets
over 1,100 samples (verification page, Register-port, acquisition and
symbol-phase benches). It runs in both tops' acquisition extra-bench
blocks. ``make acquisition-mutants``, a CI step, runs it in the four-state
simulator on the controller as it is and on a copy with that fault, in
both products:

.. code-block:: text

    acquisition-mutants: base: run spread on the controller as it is
    acquisition-mutants: base: mutant keep_found, run spread
    check failed: found 1111 after REBASE, 1011 expected with channel 2 dropped
    BENCH FAIL: 4 checks failed, first: found 1111 after REBASE, 1011 expected with channel 2 dropped (spread, cycle 82745)
    acquisition-mutants: deep: run spread on the controller as it is
    acquisition-mutants: deep: mutant keep_found, run spread
    check failed: found 1111 after REBASE, 1011 expected with channel 2 dropped
    BENCH FAIL: 4 checks failed, first: found 1111 after REBASE, 1011 expected with channel 2 dropped (spread, cycle 164652)
    acquisition-mutants: every mutant is caught

With the run set to ``threshold`` the target stopped with ``mutant
keep_found passed``, and with a substitution that changes nothing with
``keep_found does not change exactly one line``.

Release run R20
---------------

R20 cloned df8a671 into an empty folder with an empty build folder and ran
``make signoff THREADS=8`` and then ``make handoff THREADS=8`` (4,954 s).
``base-unchanged`` found all seven partition files equal to release 2.0's
checksums. Under ``--release`` it gave SIGNOFF PASS ``mrc_channel`` (31
passed) and SIGNOFF PASS ``mrc_top`` (33 passed), every own step passed,
and ``make handoff`` wrote 34 files with all four view checks passing. The
derivative came out as in R19: SIGNOFF OPEN ``mrc_channel_deep`` (29
passed; the listed setup goal) and SIGNOFF OPEN ``mrc_top_deep`` (31
passed; ``levels``).

==============================================  ==================  ==================
Figure                                          R19 (17ebb14)       R20 (df8a671)
==============================================  ==================  ==================
Base top setup / hold, sign-off                 +0.601 / +0.086 ns  +0.601 / +0.086 ns
Base partition setup / hold                     +0.107 / +0.097 ns  +0.107 / +0.097 ns
Block power, base                               87.14 mW            87.14 mW
Base top coverage, own bench                    96.2% / 93.6%       96.2% / 93.6%
Base top mutants, own bench                     26 of 30, 19 of 20  26 of 30, 19 of 20
Derivative top setup / hold                     +0.376 / +0.094 ns  +0.376 / +0.094 ns
Derivative top mutants, with extra benches      26 of 30, 20 of 20  26 of 30, 20 of 20
==============================================  ==================  ==================

The RTL did not change, so the mutant draws are R19's. The ``spread`` run
catches none of their survivors. Outside the release bars the base top's
draw catches 27 of 30 and 20 of 20 with the extra benches (``make
function`` at c92efdb, whose sign-off configuration df8a671 keeps);
survivors ``operand_b``, ``power`` and ``no_channel`` remain. The excerpts
in ``runs/excerpts`` are from R20; apart from their labels and the checks'
order and times they equal R19's.

Not checked: ``make reset-unload-mutants`` was not run again on R20's
layouts; the tops' final DEF and GDS were not compared with R19's byte for
byte, since R19's build folder no longer exists.
