Release run R4: release 1.1.1
=============================

Release 1.1 failed its release bars at one item. The partition's design
file ran the system testbench through ``mrc_top``, so no run compared the
partition's own outputs, and the partition's overall mutant draw caught 25
of 30 against a bar of 26. Two of its survivors (the lost resets of
``u_weight_multiply.wsample`` and ``u_weight_multiply.product_valid``) change
the partition's ports, but the top's reset synchronizer hides them from
every port of ``mrc_top``. The fix is a testbench of the partition at its
own ports (doc/verification.rst, Partition testbench). Neither the RTL nor
the flow changed.

Draws before and after
----------------------

M1 drew the top's mutants again with the system testbench, and S10 ran the
partition's full sign-off with ``--record`` on release 1.1's layouts and
the new testbench.

=========================  =================  =================  ======
Draw                       System testbench   Partition bench    Bar
=========================  =================  =================  ======
Partition, all             25 of 30 (S8)      27 of 30 (S10)     26
Partition, control         16 of 20 (S8)      19 of 20 (S10)     14
Top, all                   26 of 30 (S9)      26 of 30 (M1)      26
Top, control               19 of 20 (S9)      19 of 20 (M1)      14
=========================  =================  =================  ======

The run ``reset_test`` (clock stopped, ``rst_n`` pulsed between two edges
in test mode) catches mutants 14, 23, 92, 95 and 103, and gives for mutant
14 ``wsample_valid is 1, expected 0`` one cycle after the release. The
partition's four survivors (20, 27, 32 and 96) change no output. S10 gave
SIGNOFF PASS (31 passed; levels, faults and record not applicable) and
renewed the partition's rows of ``signoff.csv``: power 17.09 mW against
17.07 mW, because the workload run replays channel 1 of the system workload
over the whole run. The loop-step figures left the partition's rows, since
only the system testbench prints them. With ``signoff/pending`` emptied,
sign-off printed no open item.

The release run
---------------

``make signoff THREADS=8`` ran in a fresh clone of commit 4e5c0e8 at
``/work/rel111``, beside the working checkout, with its build folder a link
to an empty folder, and then ``make handoff``. It rebuilt release 1.0's
layouts from commit eefdd87, checked them against R2's checksums, applied
both ECO patches and ran ``signoff run --release`` on each level and the
project's own checks. ``make signoff`` took 30 minutes, and ``make handoff``
afterwards found its views current and wrote the 32 files.

::

    SIGNOFF PASS mrc_channel: 32 passed; not applicable: levels, faults
    SIGNOFF PASS mrc_top: 33 passed; not applicable: faults
    signoff: signoff-mrc_channel  passed
    signoff: signoff-mrc_top      passed
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: reset-unload         passed
    signoff: exception-report     passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed

The lock check was judged and passed at both levels (2 of 2 items), the
``frozen`` check was judged at both, and the record check passed at both
(26 of 26 items at the top, 16 of 16 at the partition). The final DEF and
GDS of both levels have the same checksums as R3's, so every layout figure
is release 1.1's. The top's power is 81.69 mW against 81.62 mW in R3,
because it counts each partition copy at the partition's new figure, and
the partition's static drop is 0.049% per rail against 0.050% (sums 0.260%
and 0.206%), because its activity now spreads the current differently. The
excerpts beside this page come from this run.

==========================================  ==================  ==================
Figure                                      ``mrc_channel``     ``mrc_top``
==========================================  ==================  ==================
Setup slack, slow, extracted                +0.197 ns           +1.003 ns
Hold slack, slow and fast                   +0.098 ns           +0.049 ns
Flat setup / hold, ``func``, slow                               +0.104 / +0.304 ns
Flat setup / hold, ``func``, fast                               +2.640 / +0.078 ns
Power (workload)                            17.09 mW            81.69 mW
Static IR drop, VDD / VSS                   0.049% / 0.049%     0.211% / 0.158%
Coverage, lines / branches                  98.6% / 98.1%       98.1% / 96.8%
Mutants, all / control                      27 of 30, 19 of 20  26 of 30, 19 of 20
Placed cells                                15,816              25,048
==========================================  ==================  ==================

Not covered: the partition testbench never reaches the loop filter's
integrator saturation (coverage gap of four lines), and sign-off's RTL draw
can't count the two partition survivors that the gate-level reset unload
catches.

``.ci/run`` passed separately from a clean clone of 4e5c0e8 with an empty
HOME in 8 min 11 s, with the partition's function checks (78 s) and the
testbench's bad-input check among its steps.
