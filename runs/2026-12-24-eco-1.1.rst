Release 1.1: functional ECO of the loop gains (P14, P15, S8, S9)
================================================================

Release 1.1 changes the carrier loop's gains: ``LOOP_KP`` and ``LOOP_KI``
reset to 0x4000 and 0x01D1, and the loop filter adds its proportional
product times 4 (commit 8663cdc). The change was made on release 1.0's
routed layouts as a functional ECO, not by a new layout. The flow guide
describes the mechanism (section Functional ECO of release 1.1).

Start layouts
-------------

``make`` rebuilt release 1.0's layouts from commit eefdd87 into
``build/release-1.0/`` at eight threads in 2 min 10 s. Their checksums
equal those of the release run R2, which ``eco/release-1.0.md5`` holds::

    build/release-1.0/build: md5sum -c eco/release-1.0.md5
    mrc_channel/final.def: OK   (f157a438029ac061af01581857aa3cdb)
    mrc_channel/final.gds: OK   (394ef783ef1b9816139994abf1e23b6a)
    mrc_top/final.def: OK       (83f1ef9324b4a155099f85a329ca0f17)
    mrc_top/final.gds: OK       (6e3713a75974125ddea0e4440c644835)

The patch
---------

``scripts/eco_patch.py`` compared the new netlists with the start layouts'
own netlists on 4,096 biased random vectors. The first patch compared
against release 1.0's synthesis netlist, reused two nets whose rare-case
flags matched by chance, and broke three bits of the partition's sum;
sign-off's equivalence check (run ``ch11``) and the new random check of the
patched netlist both found it. The patch now compares with the layout's
own netlist and reuses a start net only if it is active and equal on a
second set of vectors. A first placement seeded each new cell at the mean
of every cell on its nets, and a high-fanout input pulled a cell 370 um
away (-1.98 ns); seeds now come from the drivers of a cell's inputs and
the loads of its outputs. Repair's own legalization moved two start cells
by one site, which sign-off's frozen check found; the stage now puts them
back and fails if a start cell moved.

======================================  ====================  ====================
Figure                                  ``mrc_channel`` P14   ``mrc_top`` P15
======================================  ====================  ====================
Endpoints compared / changed            7,402 / 32            10,258 / 18
Cells of the patch / start nets reused  339 / 83              247 / 490
Cells swept                             263                   89
Cells that repair added                 148                   20
Repair rounds on extracted wires        2                     0
Setup after first route / final         -0.562 / +0.104 ns    +0.298 / +0.298 ns
Hold, final                             +0.098 ns             +0.078 ns
Stage time, eight threads               12 s                  19 s
======================================  ====================  ====================

The partition's abstract written after the ECO equals release 1.0's byte
for byte, which the flow checks before the top reads it.

Sign-off
--------

S8 and S9 are full sign-off runs with ``--record`` on the ECO layouts.
Sign-off's ``[frozen]`` check compared each final DEF with release 1.0's:

==========================  ==================  ==================
``frozen``                  ``mrc_channel`` S8  ``mrc_top`` S9
==========================  ==================  ==================
Kept unchanged              ports, pins, pin order, outline, placement, clock tree
Cells added                 487                 267
Cells removed               263                 89
Cells resized               0                   0
Cells moved                 0                   0
Nets rerouted               967                 781
==========================  ==================  ==================

==========================================  ==================  ==================
Figure                                      ``mrc_channel`` S8  ``mrc_top`` S9
==========================================  ==================  ==================
Verdict                                     OPEN (mutants)      OPEN (levels)
Setup slack, slow, extracted                +0.197 ns           +1.003 ns
Hold slack, slow and fast                   +0.098 ns           +0.049 ns
Static IR drop, VDD / VSS                   0.050% / 0.050%     0.211% / 0.158%
Power (workload)                            17.1 mW             81.6 mW
Placed cells                                15,816              25,048
Synthesized cells                           12,946              20,787
Mutants caught, all / control               25 / 30, 16 / 20    26 / 30, 19 / 20
Coverage, lines / branches                  98.7% / 97.3%       98.1% / 96.8%
==========================================  ==================  ==================

The partition's setup slack fell from +0.300 to +0.197 ns: its worst path
now runs from the integral register through the start layout's adder into
the new sum. The top's fell from +1.222 to +1.003 ns, and its hold slack
is +0.049 ns (+0.048 ns in S7). Equivalence with the new synthesis netlist
and the RTL check passed at both levels; DRC and LVS are clean. S8 passed
30 checks and S9 31. The top's ``levels`` check is open only because it
reads the partition's verdict, which is open.

::

    SIGNOFF OPEN mrc_channel (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN mrc_top (not signed off): 31 passed; open: levels; not applicable: faults, record

The partition's overall draw catches 25 of 30 against a bar of 26 and is
open in ``signoff/pending`` with a reason that starts with "tool:". Its
survivor 32 is the stuck bit in the weight multiplier's lower saturation
compare, which sign-off proved equivalent on release 1.0's RTL in 2 s and
now leaves undecided at its 8-frame limit, on a loaded and on a quiet
machine. ``make mutant-equivalence`` shows over all 32,768 sums that it
changes no output. The other four survivors remove resets, and the
test-mode reset unload catches all four at gate level
(``make reset-unload-mutants``).

Under the new gains the top's draw lost two catches: the ``loops`` run no
longer reached the NCO limits (two noise seeds were chosen again), and
``search`` no longer caught mutant 32 in correlator lag 8, which the new
run ``threshold`` catches. The top's draw catches 26 of 30 again.
