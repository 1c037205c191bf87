Release 1.3: drawn top trunk, SRAM registers and spare reach
============================================================

Release run R8 signed both levels off, but one own check failed: at the
top, ``u_output_buffer.dec_data[20]`` lay 251 to 269 um from the nearest
free spare of each type, against 200 um. Release 1.3 had also left out the
top's clock trunk drawn by script, the SRAM registers at their pins and the
clock-gate groups kept together. These runs close the spare distance and
the trunk, and place the SRAM registers and gate groups at both levels,
with every target still met. The RTL, the test case files and the sign-off
limits are unchanged.

Spare reach
-----------

The top's plan was release 1.1.1's. It put groups where release 1.1.1's
logic lay, and release 1.3's output buffer and the repair buffers that
routing adds later lie where that placement had none. ``spare_plan.py``
now takes ``--cover rows``, which brings every point of the rows within
160 um of a group as well as every logic cell. The top's plan, written
again from release 1.3's placement in this way, has 59 groups against 51,
and the dense-bin groups drop out. In P28 the farthest logic cell lay
161.8 um from a spare (``sg13g2_mux2_1``), and sign-off's partial run read
+0.990 ns of setup and 72.92 mW, against +0.914 ns and 73.00 mW in R8. The
partition keeps its plan.

The drawn trunk
---------------

P29 put back the trunk of release 1.3's trials (24 taps on arms beside the
H, each tap's tree built by the tree builder and the branches balanced by
delay cells). The largest gated branch, behind the weight engine's
datapath gate (947 flops), still came 0.29 ns after the partitions' sinks
when its gate was moved up to the trunk's root, so every other branch was
delayed to meet it: 836 buffers, 3.00 ns of insertion and the flow's setup
at -0.052 ns, with the reset's recovery paths worst::

    flow mrc_top: moved u_weight_engine.u_datapath_gate.u_cell up to clock_trunk_root_net, 0.288 ns after the partitions' sinks
    flow mrc_top: clk_core: 836 buffers, insertion 3.001 / 1.344 ns, skew 0.215 / 0.146 ns (slow / fast)

P30 hung all of the top's sinks, gates included, on one tap at the H's
centre. The tree builder, given the tap and the gates' outputs as roots,
builds each gate's tree apart and balances none of them against the rest:
skew 1.686 ns, and the flow's setup -1.031 ns.

The tree builder balances gated against free branches only when it builds
from one root in one pass. P31 therefore takes the four partition clock
pins off ``clk_core``, lets the tree builder build the top's own tree from
the port, and then draws the trunk and H to the partition pins alone. The
partitions' sinks then came 0.61 ns after the top's own. P32 delays the
top's tree at its root by delay cells until the two meet: sign-off's
partial run read +1.091 ns of setup, +0.054 ns of hold and 72.92 mW. P33,
the same in the working tree, had buffers every 300 um down the centre
channel, and the root buffer at the north edge lay 680 um from every spare.
P34 leaves the channel to the port's own wire, as the tree builder routes
its root, with the first buffer at the channel's mouth: +1.006 ns, +0.082
ns, 72.88 mW and 2.25 mW of clock power in sign-off's partial run, and the
spare distance passes.

=====================  =========  ===========  =========  ==============================
Top, run               Setup      Hold         Block      Tree
=====================  =========  ===========  =========  ==============================
R8                     +0.914 ns  +0.101 ns    73.00 mW   tree builder's, from the port
P28                    +0.990 ns  +0.074 ns    72.92 mW   tree builder's, from the port
P29                    -0.052 ns  (flow)                  taps on arms
P30                    -1.031 ns  (flow)                  one tap at the centre
P32                    +1.091 ns  +0.054 ns    72.92 mW   drawn H to the partitions
P34                    +1.006 ns  +0.082 ns    72.88 mW   drawn H, no channel buffers
=====================  =========  ===========  =========  ==============================

The top's own sinks hang from the tree builder's tree, not from taps of the
H, so the trunk is drawn for the partitions' clock pins, and the top's tree
shares only the port's wire down the channel.

SRAM registers and gate groups
------------------------------

P35 added, at the top, release 1.3's placement of the SRAM registers and
gate groups from P23 and P24: the output buffer's 110 address, data,
control and read registers fixed beside their SRAM pins, and the gate
groups of up to 64 registers kept in regions during placement; the tree
stage frees them, takes the buffer chains off the registers' resets and
puts each gate at the centre of its registers. The top's setup fell to
+0.806 ns, and its own power rose by 0.09 mW.

In P23 to P26 the partition had missed its setup target with its SRAM
registers fixed, because its write address registers also feed the read
range logic, whose path then ran from the SRAM pins to the other bank's
``B_MEN``. P36 fixes in the partition only the registers that feed nothing
but an SRAM, and the read registers: 64 of 115. Sign-off's partial runs
read +0.300 ns of setup, +0.100 ns of hold and 16.05 mW in the partition,
and +0.993 ns and +0.099 ns at the top.

=====================  =========  =========  =========  =========  ==================================
Run                    Partition  Partition  Top        Top        SRAM registers fixed at their pins
                       setup      power      setup      hold
=====================  =========  =========  =========  =========  ==================================
R8                     +0.331 ns  16.08 mW   +0.914 ns  +0.101 ns  none
P35 (on P22)           +0.331 ns  16.08 mW   +0.806 ns  +0.087 ns  the top's 110
P36, S22 and S23       +0.300 ns  16.05 mW   +0.993 ns  +0.099 ns  the top's 110, the partition's 64
=====================  =========  =========  =========  =========  ==================================

The registers' distances from their SRAM pins, from the tree stage's
``reports/sram_registers.txt``::

    mrc_channel  read_data, fixed: 64 registers, mean 9.9 um, farthest 14.3 um
    mrc_channel  address, free: 18 registers, mean 308.3 um, farthest 454.4 um
    mrc_channel  write_data, free: 32 registers, mean 326.7 um, farthest 604.8 um
    mrc_channel  control, free: 1 registers, mean 422.6 um, farthest 422.6 um
    mrc_top      address, fixed: 16 registers, mean 34.5 um, farthest 51.0 um
    mrc_top      control, fixed: 2 registers, mean 36.7 um, farthest 36.8 um
    mrc_top      read_data, fixed: 64 registers, mean 23.5 um, farthest 48.0 um
    mrc_top      write_data, fixed: 28 registers, mean 28.4 um, farthest 51.8 um

The gate groups of up to 64 flops (4 regions in the partition, 9 with 42
gates at the top) are kept in regions during placement. The larger groups
spread over their logic: the accumulators' history gate clocks 1,056 flops
a mean 228 um away, and the weight engine's datapath gate 947 flops 353 um
away, since a fence around them would push their logic out.

Timing views, one corner a session
----------------------------------

A fast view written with several corners loaded takes the slow corner's
delays and hides hold misses at the top. The partition's views are written
by one session per corner that reads only that corner's libraries; the
fast session's log reads only the fast cell and SRAM libraries. In S22's
views, the arcs' first table entries span:

=====  ==============  ==================================
View   Arcs            First ``cell_rise`` entries
=====  ==============  ==================================
slow   124             0.944 to 2.266 ns
typ    124             0.598 to 1.406 ns
fast   124             0.409 to 0.926 ns
=====  ==============  ==================================

Sign-off S22 and S23
--------------------

S22 and S23 ran ``make signoff`` with ``--record`` on 9d974a2 and passed
every step (83 minutes)::

    SIGNOFF PASS mrc_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mrc_top: 32 passed; not applicable: faults, record
    flat timing: every mode and corner meets
    pass  slow clk_core skew                              0.204 ns (at most 0.700)
    pass  mrc_top clock network power, 605 buffers        2.220 mW (at most 3.500)
    spare distance: PASS, 11 types within 200 um

Its own checks give, against R8:

===========================================  ============  ============
Figure                                       R8            S22, S23
===========================================  ============  ============
Block power                                  73.00 mW      72.85 mW
Partition power                              16.08 mW      16.05 mW
Top's own clock network                      2.30 mW       2.22 mW
``clk_core`` latest insertion, slow          2.285 ns      2.158 ns
``clk_core`` skew, slow                      0.260 ns      0.204 ns
Hold buffers, partition / top                0.61 / 0.52%  0.67 / 0.77%
Flat timing, setup / hold                    +0.329 ns /   +0.552 ns /
                                             +0.103 ns     +0.099 ns
IR, summed VDD / VSS                         0.146 /       0.182 /
                                             0.150%        0.183%
Farthest logic cell from a spare             269 um        168 um
===========================================  ============  ============

Release run R9
--------------

R9 ran ``make signoff THREADS=8`` and ``make handoff`` in a fresh clone of
ea4288c beside the working checkout, with build linked to an empty folder.
It built release 1.2.1's layouts from 80d96e1 (which built 1.2, 1.1.1 and
1.0 in turn) and matched ``flow/release-1.2.1.md5``, laid both levels out
from RTL and ran both sign-offs under ``--release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 136 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mrc_channel: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 318 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mrc_top: 33 passed; not applicable: faults

R9's final DEFs and GDSs of both levels equal S22's and S23's byte for
byte, so every figure above is R9's too. ``make signoff`` took 65 minutes and every step
passed, and ``make handoff`` then wrote 34 files::

    signoff: signoff-mrc_channel  passed
    signoff: signoff-mrc_top      passed
    signoff: flat-timing          passed
    signoff: clock-report         passed
    signoff: power-table          passed
    signoff: ir-sum               passed
    signoff: scan-shift           passed
    signoff: reset-unload         passed
    signoff: exception-report     passed
    signoff: spare-distance       passed
    signoff: check-outline        passed
    signoff: handoff              passed
    signoff: check-views          passed
    signoff: check-faults-backend passed
    signoff: all steps passed

``runs/excerpts/`` holds the lines of R9's own checks, the spare distance
among them. The mutant draws drew the same mutants with the same verdicts
as R8: 26 of 30 and 19 of 20 at both levels. ``.ci/run`` passed with an
empty HOME from a clean clone of 9d974a2, whose layout scripts R9 uses, in
734 s, and from a clean clone of 0d82d67, the commit that records R9, in
509 s.

Not done
--------

The top's own sinks are not taken from the H's arms, and the tree builder
builds the top's tree from the port, not only below the taps: the trunk
carries the partitions' clocks alone, and the partitions' pins get no
delay, since the top's tree is delayed at its root instead. The
partition's write address, write data and control registers stay free.
The gate groups are held together only during placement, and the groups
over 64 flops get no region.
