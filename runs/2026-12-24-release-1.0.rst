Release run R2: release 1.0
===========================

``make signoff THREADS=8`` ran in a fresh clone of commit eefdd87 with an
empty build folder, then ``make handoff``. It synthesized and laid out both
levels, ran ``signoff run --release`` on each (the release bars, where
nothing may be open), and then the project's own checks. Every step passed
in 32 minutes; ``make handoff`` afterwards found its views current and
rewrote the 32 files in 8 s.

::

    SIGNOFF PASS mrc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mrc_top: 31 passed; not applicable: lock, frozen, faults
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: exception-report     passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed
    signoff: all steps passed

The clone stands outside the project's usual place, so sign-off found no
lock folder beside it and marked ``lock`` not applicable; the lock was
compared in the working checkout, where it passed. The record check passed
at both levels (18 and 19 figures within 2% of ``runs/signoff.csv``), and
every sign-off figure equals that of S6 and S7; the layouts repeat exactly
at eight threads. The excerpts beside this page come from this run.

==========================================  ==================  ==================
Figure                                      ``mrc_channel``     ``mrc_top``
==========================================  ==================  ==================
Setup slack, slow, extracted                +0.300 ns           +1.222 ns
Hold slack, slow and fast                   +0.098 ns           +0.048 ns
Flat setup / hold, ``func``, slow                               +0.337 / +0.301 ns
Flat setup / hold, ``func``, fast                               +2.643 / +0.078 ns
``clk_core`` insertion / skew, slow                             2.187 / 0.273 ns
``clk_core`` insertion / skew, fast                             0.898 / 0.122 ns
Hold buffers, share of cell area            0.27%               0.62%
Static IR drop, VDD / VSS                   0.050% / 0.050%     0.212% / 0.158%
Power (workload)                            16.9 mW             81.1 mW
Placed cells                                15,592              24,870
Die area                                    819,403 um2         4,680,143 um2
==========================================  ==================  ==================

The own checks each refused their bad input: a chain broken by a tied scan
input, a sink 1 ns late (skew 1.066 ns), 2% of drop at each level (4.000%),
the core clock at 6 ns, a false path between two ``clk_core`` registers,
and six bad hand-off copies (``excerpts/views_and_faults.txt``).

Not run here: ``.ci/run``, which passed separately from another clean
clone of eefdd87 with an empty HOME in 4 min 53 s.
