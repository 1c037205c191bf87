Release run R5: release 1.2
===========================

Release 1.1.1 had no spare cell and no register that tells the mask
revision, so a fix after tape-out needed a full mask set and parts of two
revisions could not be told apart. Release 1.2 adds the read-only register
``REVISION`` (0x0B, 0x1200) and spare cells in both levels, as an ECO on
release 1.1.1's routed layouts, and the flow's metal-only stage, tried in
the dry run D1 (its own record).

The layouts
-----------

P16 placed the partition's 32 spare groups and P17 applied the top's
functional patch and then its 51 groups. No start cell moved at either
level.

=====================================  ====================  ====================
Figure                                 ``mrc_channel``       ``mrc_top``
=====================================  ====================  ====================
Endpoints changed by the patch         none                  16 (read data)
Patch cells / swept start cells        none                  1,530 / 417
Cells that repair added                none                  340 (2 rounds)
Spare cells with ties                  384 (32 groups)       612 (51 groups) and
                                                             16 opposite ties
Fill cells removed for the spares      611                   977
Cells added / removed / moved          384 / 0 / 0           2,498 / 417 / 0
Nets routed again                      222                   4,468
Setup / hold, flow                     +0.091 / +0.098 ns    +0.125 / +0.079 ns
Setup / hold, sign-off                 +0.185 / +0.098 ns    +0.240 / +0.050 ns
=====================================  ====================  ====================

Three first tries failed and were fixed before P17 (design review cases 34
to 37). Repair removed 9 of the 16 revision tie cells (``Removed 9 tie
cells whose loads a neighbour serves``); the revision cells are now held
from repair and the stage stops unless it holds all 16. The first patch
reused 660 start nets and passed the flow's random comparison, but
sign-off's ``equiv`` found ``access_rdata[0]`` and ``access_rdata[2]``
differing from the new netlist; copying the cones whole gave a patch of
1,530 cells that ``equiv`` proves, at the price of the top's setup margin
(+1.003 ns in release 1.1.1, +0.240 ns now, on the path from
``u_correlator.best_metric`` into the read data). The legalizer put spare
flops 100 to 180 um from their seeds, so each spare now goes into the
nearest run of fill that is wide enough (at most 49 um from its seed in
the partition and 80 um at the top, measured from the cell's corner).
And an instance and net both named ``rev_alt_0`` stopped sign-off's reading
of the netlist.

The partition's setup went from +0.197 to +0.185 ns in sign-off, because
the router redrew 222 neighbouring nets to fit the tie wiring; its worst
path is still a reset recovery path. The partition's LEF is byte for byte
release 1.1.1's.

Spare distance (``make spare-distance``, Manhattan, logic-cell centre to
the nearest spare's centre, bound 200 um):

====================  ====================  ====================
Type                  ``mrc_channel``       ``mrc_top``
====================  ====================  ====================
``sg13g2_inv_2``      153.1 um              168.1 um
``sg13g2_nand2_1``    162.2 um              161.3 um
``sg13g2_nor2_1``     167.2 um              169.7 um
``sg13g2_a21oi_1``    165.0 um              165.6 um
``sg13g2_o21ai_1``    163.3 um              164.2 um
``sg13g2_a22oi_1``    158.7 um              156.4 um
``sg13g2_xnor2_1``    158.1 um              165.2 um
``sg13g2_mux2_1``     158.3 um              162.0 um
``sg13g2_sdfrbpq_1``  181.6 um              175.6 um
====================  ====================  ====================

Sign-off's ``design`` and ``structure`` checks needed no ``[[allow]]``
entry for the spare cells, their tied inputs or their unloaded output nets,
so none was added.

``make spare-distance-fault`` shows the check failing on the partition's
DEF with its spares removed (``has no spare of type``).

Draws and the record
--------------------

M2 and M3 drew the mutants again on the new RTL: the top 26 of 30 (bar 26)
and 19 of 20 (bar 14), coverage 98.1% of lines and 96.8% of branches; the
partition 27 of 30 and 19 of 20, coverage 98.6% and 98.1%. The survivors
are release 1.1.1's. S11 and S12 ran ``make signoff`` with ``--record``:
SIGNOFF PASS at both levels (31 and 32 checks, the record not applicable
while it is written), every own check passed, and ``signoff.csv`` was
renewed in 830ad93.

The release run
---------------

``make signoff THREADS=8`` ran in a fresh clone of commit 830ad93 at
``/work/rel12``, beside the working checkout, with its build folder a link
to an empty folder, and then ``make handoff``. It cloned commit 4e5c0e8
into ``build/release-1.1.1/``, whose own ``make layouts`` rebuilt release
1.0 from eefdd87 and applied release 1.1's patches, and the four checksums
of ``eco/release-1.1.1.md5`` matched. It then applied the top's patch and
both spare stages and ran ``signoff run --release`` on each level and the
project's own checks, in 55 minutes in all. ``make handoff`` afterwards
found its views current and wrote 34 files, the two spare lists among them.

::

    mrc_channel/final.def: OK
    mrc_channel/final.gds: OK
    mrc_top/final.def: OK
    mrc_top/final.gds: OK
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
    signoff: spare-distance       passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed

The lock check was judged and passed at both levels, ``frozen`` was judged
and passed at both (every except entry matched a change), and the record
check passed at both (26 of 26 items at the top). The final DEF and GDS of
both levels equal those of S11 and S12 and of D1's start. Gate simulation
ran all 24 runs on the synthesized and final netlists at both levels, so
``stalls`` read ``REVISION`` = 0x1200 at gate level. The backend faults
include the new ones: the spare distance on a DEF without spares, the scan
description with one spare flop left off the list, and the metal-only stage
refusing a patch that creates a cell.

===========================================  ==================  ==================
Figure                                       ``mrc_channel``     ``mrc_top``
===========================================  ==================  ==================
Setup / hold slack, sign-off                 +0.185 / +0.098 ns  +0.240 / +0.050 ns
Flat timing, func slow setup / fast hold     +0.092 / +0.079 ns
Clock insertion / skew, slow                 2.192 / 0.269 ns
Hold buffers, share of cell area             0.26%               0.58%
Power                                        17.10 mW            81.74 mW
Static drop VDD / VSS                        0.049% / 0.049%     0.211% / 0.158%
Placed cells of the design / spare cells     15,816 / 384        26,501 / 628
===========================================  ==================  ==================

The clock tree is release 1.1.1's; the spare flops' clock pins are tied
low, so it gained no sink. The hold-buffer shares fell from 0.27% and 0.62%
because the cell area grew while the hold buffers stayed. The top's power
rose from 81.69 to 81.74 mW with the new read path. ``.ci/run`` passed from
a clean clone of 830ad93 with an empty HOME in 12.5 minutes; its top
placement step now rebuilds release 1.1.1's start, which took 5 of them.
The excerpts beside this page come from this run.

Pictures
--------

``doc/images/mrc_channel_spares.png`` and ``doc/images/mrc_top_spares.png``
show the routed levels with the spare cells highlighted, and
``doc/images/mrc_top_eco.png`` the top's patch cells (``eco12_*``), from
the layouts of S11 and S12, which R5 repeats checksum for checksum.
