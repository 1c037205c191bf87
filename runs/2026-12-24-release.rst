Release run from a clean checkout
=================================

``make signoff THREADS=6`` ran in a fresh clone of commit 04b7d5b with an
empty build folder. It synthesized and laid out both levels, ran ``signoff``
on each and then the project's own checks. Every step passed, and the
figures equal those of the recorded runs S3 and S4 to the last digit, so the
flow repeats exactly at a fixed thread count.

::

    SIGNOFF PASS mrc_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS mrc_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: check-faults-backend passed
    signoff: handoff              passed

The excerpts beside this page come from this run: the verdict lines of both
sign-off runs (``excerpts/signoff-LEVEL.txt``), the flat timing summary
(mode, corner, setup WNS and TNS, hold WNS and TNS, in ns), the clock report
and the IR sum.

=========================================  ============  ==================
Figure                                     mrc_channel   mrc_top
=========================================  ============  ==================
Setup slack, slow, extracted               +0.194 ns     +0.398 ns
Hold slack, slow and fast                  +0.086 ns     +0.100 ns
Flat setup / hold, func, slow (both)                     +0.404 / +0.304 ns
Flat setup / hold, func, fast (both)                     +2.484 / +0.097 ns
clk_core insertion / skew, slow (both)                   2.13 / 0.335 ns
Power (workload)                           17.9 mW       84.5 mW
Static IR drop                             0.055%        0.048%
Cell area                                  277,336 um2   408,799 um2
=========================================  ============  ==================

Not run here: ``.ci/run``, which ran separately from another clean clone.
The IR figures feed each level over all its top straps, since the chip's
bumps are not known.
