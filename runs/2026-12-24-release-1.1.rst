Release run R3: release 1.1
===========================

``make signoff THREADS=8`` ran in a fresh clone of commit aaad350 at
``/work/rel11``, beside the working checkout, with its build folder a link
to an empty folder, and then ``make handoff``. It rebuilt release 1.0's
layouts from commit eefdd87 and checked them against the release run R2's
checksums, applied both ECO patches, ran ``signoff run --release`` on each
level (the release bars, where nothing may be open) and then the project's
own checks. ``make signoff`` took 27 minutes, and ``make handoff``
afterwards found its views current and wrote the 32 files.

::

    SIGNOFF FAIL mrc_channel (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
    SIGNOFF FAIL mrc_top (not signed off): 32 passed; failed: levels; not applicable: faults
    signoff: signoff-mrc_channel  FAILED
    signoff: signoff-mrc_top      FAILED
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: reset-unload         passed
    signoff: exception-report     passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed
    signoff: failed: signoff-mrc_channel signoff-mrc_top

The clone stands where the working checkout stands, so sign-off found the
lock folder and judged the lock at both levels (2 of 2 items passed). The
``frozen`` check was judged at both levels, and the record check passed
(figures within 2% of ``runs/signoff.csv``, which S8 and S9 wrote). Every
figure equals that of S8 and S9, and the final DEFs of both levels have the
same checksums as those of P14 and P15: the ECO repeats exactly at eight
threads. The rebuilt start layouts matched R2's DEF and GDS checksums
(``excerpts/eco.txt``).

The partition fails only its overall mutant bar (25 of 30 against 26),
which ``signoff/pending`` lists with a reason that starts with "tool:".
Under the release bars a listed item still fails, and the top's ``levels``
check fails because it reads the partition's verdict. Every other check of
both levels passed. The excerpts beside this page come from this run.

==========================================  ==================  ==================
Figure                                      ``mrc_channel``     ``mrc_top``
==========================================  ==================  ==================
Setup slack, slow, extracted                +0.197 ns           +1.003 ns
Hold slack, slow and fast                   +0.098 ns           +0.049 ns
Flat setup / hold, ``func``, slow                               +0.104 / +0.304 ns
Flat setup / hold, ``func``, fast                               +2.640 / +0.078 ns
``clk_core`` insertion / skew, slow                             2.188 / 0.272 ns
``clk_core`` insertion / skew, fast                             0.898 / 0.122 ns
Hold buffers, share of cell area            0.27%               0.62%
Static IR drop, VDD / VSS                   0.050% / 0.050%     0.211% / 0.158%
Power (workload)                            17.1 mW             81.6 mW
Placed cells                                15,816              25,048
Frozen: cells added / removed               487 / 263           267 / 89
Frozen: cells resized / moved               0 / 0               0 / 0
Frozen: nets rerouted                       967                 781
Die area                                    819,403 um2         4,680,143 um2
==========================================  ==================  ==================

The test-mode reset unload passed through all 20 chains (2,240 flops of
the partition, 11,965 of the top). The own checks each refused their bad
input: a chain broken by a tied scan input, a sink 1 ns late, 2% of drop at
each level, the core clock at 6 ns, a false path between two ``clk_core``
registers, six bad hand-off copies, a flop with its reset tied off, and
release 1.0's partition netlist against the ECO's patch check
(``excerpts/views_and_faults.txt``).

``.ci/run`` passed separately from a clean clone of aaad350 with an empty
HOME in 6 min 8 s.
