Release run R6: release 1.2.1
=============================

Software reads ``STATUS`` far less often than the weight engine updates the
fade bit, so a fade that begins and ends between two reads was never seen.
Release 1.2.1 adds a sticky copy of it, ``STATUS`` bit 14 (``fade_seen``,
write 1 to clear), and steps the metal revision to 0x01, in metal and via
alone on release 1.2's routed layouts, from the spare cells that release
1.2 placed.

The patch
---------

The plan (``eco/metal/mrc_top.fade_seen.tsv``) moves 20 input pins. The
nets come from release 1.2's final netlist, found by evaluating its cells
on random vectors against the wanted functions: ``eco12_n432`` is the read
decode of address 0x02, ``_00580_`` the inverted write strobe, ``net788`` a
buffered copy of write-data bit 14, ``u_weight_engine.fade`` the fade
register, and ``eco12_n1354`` the old next value of read-data bit 14, which
is 0 at address 0x02.

=================  ====================  =================================================  ======================
Spare              Cell                  Inputs moved onto                                   Term
=================  ====================  =================================================  ======================
``spare_g38_2``    ``sg13g2_nand2_1``    A ``eco12_n432``, B ``net788``                     !(0x02 and wdata[14])
``spare_g38_3``    ``sg13g2_nor2_1``     A ``_00580_``, B ``spare_g38_2_Y``                 clear
``spare_g38_0``    ``sg13g2_inv_2``      A ``spare_g38_9_Q``                                !fade_seen
``spare_g38_1``    ``sg13g2_inv_2``      A ``u_weight_engine.fade``                         !fade
``spare_g38_5``    ``sg13g2_o21ai_1``    A1 ``spare_g38_0_Y``, A2 ``spare_g38_3_Y``,        next state
                                         B1 ``spare_g38_1_Y``
``spare_g38_9``    ``sg13g2_sdfrbpq_1``  D ``spare_g38_5_Y``,                               ``fade_seen``
                                         CLK ``clknet_leaf_78_clk_core``,
                                         RESET_B ``net4229``, SCE ``net7489``,
                                         SCD ``u_register_file.g_config[1].value[4]``
``spare_g44_8``    ``sg13g2_mux2_1``     A0 ``eco12_n1354``, A1 ``spare_g38_9_Q``,          read bit 14
                                         S ``eco12_n432``
(start cells)                            ``access_rdata[14]``/D onto ``spare_g44_8_X``,     read, scan, revision
                                         ``loop_ki_port[6]``/SCD onto ``spare_g38_9_Q``,
                                         ``eco12_1523``/A1 onto ``rev_alt_0_out``
=================  ====================  =================================================  ======================

So the next state is o21ai(!fade_seen, clear, !fade) = fade or (fade_seen
and not clear), and the read mux gives the flag at address 0x02. The
writer found every target net within the fanout limit (the clock leaf 7
to 8 loads, ``eco12_n432`` 3 to 5, the others one more); the tie nets of
groups 38 and 44 lost loads.

Three first tries failed and were fixed (design review cases 45 to 47).
The stage stopped at the first move with ``[ERROR ODB-0370] Attempt to
disconnect term A of dont_touch instance spare_g44_2``: the spares are held
from repair, so the stage now lifts a cell's hold for its move only. The
first plan left out ``REVISION`` bit 0, and the comparison of the patched
netlist with the new one gave ``register u_register_file.access_rdata[0]/D
differs``; the plan now moves bit 0's load onto ``rev_alt_0``. With the
flop of group 44 in use, the spare distance over the spares left gave
``logic cell eco11_0 is 200.2 um (Manhattan) from its nearest spare, over
the bound of 200 um``; the flag and its gates are now group 38's, next to
the fade register, and only the read mux is group 44's.

The stage and its proof
-----------------------

P18 moved the 20 pins, touched 20 nets, and the router drew 11 untouched
nets again (``_01979_``, ``_03662_``, ``clknet_7_0_0_clk_core``,
``clknet_leaf_45_clk_core`` and seven more). No DRT-1231 line appeared. The
chain table written from the final netlist gives ``chain 16 on clk_core has
1423 flops, 1422 at the start``. The proof of the final netlist against the
one synthesized from the new RTL::

    eco proof: build/mrc_top/final.v: 7 of 7 flops renamed, 611 spare cells, 50 of them flip-flops
    eco proof: mrc_top equivalent
    eco proof: assumes: inputs held at constants: scan_en=0
    eco proof: assumes: control_rule: off (glitches on clocks and resets are not looked for)

On the bad inputs it fails as it should: release 1.2's first read-path
patch through the functional stage gives ``differs:
u_register_file.access_rdata[0]$_DFF_PP0_:data`` and ``[2]``, the metal
patch with the next-state gate's A2 and B1 swapped gives ``differs:
u_register_file.fade_seen$_DFF_PP0_:data``, and the plan with the flag's
clock on ``access_valid``'s leaf stops the writer with ``net
clknet_leaf_83_clk_core has 8 loads in the start, so it can take no more``.

Timing of the new paths
-----------------------

``make metal-paths``, flat, worst slack through each used cell in ns (INF:
no check, because the inputs are clk_reg register-port fields, which the
constraints time by a maximum delay alone, or ``scan_en`` held in func):

==================  ==============  ==============  ==============  ==============
Cell, pin           func slow       func fast       shift slow      shift fast
                    setup / hold    setup / hold    setup / hold    setup / hold
==================  ==============  ==============  ==============  ==============
flag Q              5.712 / 0.772   6.573 / 0.245   38.41 / 0.772   39.27 / 0.245
flag D              3.600 / 0.564   5.972 / 0.202   37.52 / 0.564   39.03 / 0.202
flag RESET_B        4.054 / 2.582   5.905 / 0.968   3.979 / INF     6.024 / INF
flag SCD            6.289 / 0.398   6.737 / 0.157   38.99 / 0.398   39.44 / 0.157
flag SCE            INF / INF       INF / INF       17.85 / 1.205   18.94 / 0.513
nand2 Y             3.600 / INF     5.972 / INF     37.52 / INF     39.03 / INF
nor2 Y              3.600 / 1.149   5.972 / 0.417   37.52 / 1.149   39.03 / 0.417
o21ai Y             3.600 / 0.564   5.972 / 0.202   37.52 / 0.564   39.03 / 0.202
read mux X          3.205 / 0.912   5.815 / 0.300   37.02 / 0.912   38.85 / 0.300
==================  ==============  ==============  ==============  ==============

The flag's clock pin arrives 2.173 ns (slow) and 0.867 ns (fast) after the
port, within the spread of the tree, and the clock report gives 11,837
``clk_core`` sinks, skew 0.268 / 0.120 ns and insertion 2.192 / 0.900 ns.

Sign-off and the release run
----------------------------

S13 and S14 ran ``make signoff --record``. The top passed every check but
``levels``, ``frozen`` included (7 of 7 items, 31 nets routed again, no cell
added, removed, resized or moved). The partition failed ``frozen`` alone::

    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself

Release 1.2.1 leaves the partition as release 1.2 built it, so its final
DEF has the bytes of the start that the table must name. A DEF that
the layout tool writes again from release 1.2's database has the same bytes. The
row ``mrc_channel:frozen`` in ``signoff/pending`` lists it with a 'tool:'
reason, and ``make partition-unchanged`` stands in (S15 gave SIGNOFF OPEN,
29 passed, frozen open). The first release run R6a stopped the
partition's ``gatesim``, ``size``, ``equiv`` and ``record`` checks with
``fail measured: 1 recorded figures were not measured: synth_cells``: the
empty build folder had no partition netlist, which the working tree still
held from earlier; ``make layouts`` now synthesizes it.

R6 ran ``make signoff THREADS=8`` and ``make handoff`` in a fresh clone of
0fd7fe6 at ``/work/rel121``, beside the working checkout, with ``build``
linked to an empty folder. It rebuilt release 1.2's layouts from 830ad93,
matched ``eco/release-1.2.md5``, applied the patch and proved it::

    SIGNOFF FAIL mrc_channel (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL mrc_top (not signed off): 32 passed; failed: levels; not applicable: faults

The lock and record checks were judged and passed at both levels, and the
top's ``frozen`` passed. Every own check passed (``runs/excerpts/``). The
final DEF and GDS of both levels equal P18's and S13's, and the partition's
equal release 1.2's.

====================================  ===================  ===================
Figure                                Release 1.2 (R5)     Release 1.2.1 (R6)
====================================  ===================  ===================
``REVISION``                          0x1200               0x1201
Top setup / hold, sign-off            +0.240 / +0.050 ns   +0.239 / +0.049 ns
Partition setup / hold, sign-off      +0.185 / +0.098 ns   +0.185 / +0.098 ns
Flat timing setup / hold              +0.092 / +0.079 ns   +0.092 / +0.080 ns
Top power                             81.74 mW             81.75 mW
``clk_core`` sinks, skew (slow)       11,836, 0.269 ns     11,837, 0.268 ns
``clk_core`` mean arrival (slow)      2.002 ns             2.002 ns
Top synthesized cells                 20,699               20,822
Top own placed cells, spares          26,501, 628          26,501, 628 (8 used)
Scan chain 16                         1,422 flops          1,423 flops
Farthest cell to a free spare flop    176 um (top)         175.6 um (top)
Partition coverage, lines / branches  98.6% / 98.1%        100% / 100%
Top mutants, all / control            26 / 19 (M2)         26 / 19 (M4)
====================================  ===================  ===================

The picture ``doc/images/mrc_top_used_spares_zoom.png`` shows the used
spares and the patch's target nets on the routed top.

Not checked or left open: the partition's ``frozen`` (tool row above); the
pin-access stop, which no pin of this patch needed; the fade-flag scenario
that catches a clear that wins depends on one-cycle timing, and no mutant
of M4 fell in the flag's logic (verification page).
