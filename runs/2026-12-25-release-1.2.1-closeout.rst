Release run R7: release 1.2.1 signed off
========================================

R6 left the partition open on its ``frozen`` check, which sign-off stops
with "frozen.start is the final layout itself", and the top failed
``levels`` on the partition's verdict. The check is right: ``frozen``
compares a layout that a fix or an ECO changed with its start, and release
1.2.1 leaves the partition exactly as release 1.2 built it, so the
partition needs no frozen table. The configuration now has none, the
pending row is gone and ``signoff/pending`` is empty. ``make
partition-unchanged`` still compares the partition's final DEF, netlist,
GDS and abstract with release 1.2's byte for byte, in ``make layouts`` and
in ``make signoff``. The top keeps its frozen table. The lock now also
holds both testbenches, and ``signoff lock`` passes.

The first commit of this change, bb33edd, deleted the partition's frozen
table but left the include that names it, so sign-off could not read the
configuration. A release run started at bb33edd was stopped at its start
build and did not reach sign-off. Commit 80d96e1 takes the file out of the
include and empties the pending list.

R7 ran ``make signoff THREADS=8`` and then ``make handoff THREADS=8`` in a
fresh clone of 80d96e1 beside the working checkout, with build linked to an
empty folder. It rebuilt release 1.2's layouts from 830ad93 (with 1.1.1 and
1.0 nested), matched ``eco/release-1.2.md5``, copied the partition, applied
and proved the top's metal patch, and ran both sign-offs under
``--release``::

    eco: the partition's DEF, netlist, GDS and abstract equal release 1.2's
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=17.095 period_ns=7.3 setup_slack_ns=0.18495 hold_slack_ns=0.098022 ...
    SIGNOFF PASS mrc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 215 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    figures: ... power_mw=81.751 period_ns=7.3 setup_slack_ns=0.23896 hold_slack_ns=0.049478 ...
    SIGNOFF PASS mrc_top: 33 passed; not applicable: faults

Every own check passed in the same run, each step in turn::

    eco: the partition's DEF, netlist, GDS and abstract equal release 1.2's
    flat timing: every mode and corner meets
    clock report: pass
    ir sum: pass
    scan shift: pass, 20 chains
    reset unload: mrc_top, 0 mismatching flops, 7 s
    exceptions: no same-clock register path is excepted at either level
    spare distance: PASS, 11 types within 200 um
    metal paths: every path through the used spares meets
    handoff: 34 files in build/handoff
    check views: 9 passed, 0 failed
    signoff: check-faults-backend passed
    signoff: all steps passed

``make handoff`` exited 0. The excerpts in ``runs/excerpts/`` other than the
two sign-off files were written from R6; their 243 lines were compared with
R7's logs and tables, and 238 appear unchanged. The other five differ only
in run times and in the build folder's path.

The final DEF and GDS checksums of both levels are::

    9ac4950296f7e1b2c8eed34777b6d4e2  mrc_channel/final.def
    e46893c98650dd48f06ad2b7fc2edd00  mrc_channel/final.gds
    1c26a29ec1ff32f479f5feaf8a3a9e83  mrc_top/final.def
    2e59e0c3c42a017083b47f818605d155  mrc_top/final.gds

The partition's equal release 1.2's (``eco/release-1.2.md5``). R6's top
checksums were not kept, so the top is compared with R6 by its figures.

Every figure that R6 recorded is the same in R7:

=====================================  ===============  ===============
Figure                                 R6               R7
=====================================  ===============  ===============
Verdict, partition                     FAIL (frozen)    PASS
Verdict, top                           FAIL (levels)    PASS
Setup / hold, partition                +0.185 / +0.098  +0.185 / +0.098
Setup / hold, top                      +0.239 / +0.049  +0.239 / +0.049
Power, partition / top                 17.10 / 81.75    17.10 / 81.75
IR drop, partition / top               0.049% / 0.211%  0.049% / 0.211%
Placed cells, partition / top          16,200 / 27,129  16,200 / 27,129
Coverage, top, lines / branches        98.1% / 96.8%    98.1% / 96.8%
Mutants, partition                     90% / 95%        90% / 95%
Mutants, top                           86.7% / 95%      86.7% / 95%
=====================================  ===============  ===============

The top's power check counts the whole workload run (715,403 ns): its
configuration names no window, and the run's activity has no start or end
time. The integration notes had said that it counts the last 16,384
cycles, which is the testbench's own window for its throughput figures.

``.ci/run`` passed with an empty HOME from a fresh clone of 310407f, the
commit that records R7, every step passing, in 1,005 s.
