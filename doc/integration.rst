Kebnekaise-MRC integration notes
================================

The combiner is delivered as one hard block, ``mrc_top``, which holds four
instances of the hardened partition ``mrc_channel`` around a central spine.
You place it as a macro in the receiver chip, join its TopMetal2 supply
straps to your ring at both ends, bring the three clocks and resets in on the
north edge with the register port, and connect the ADCs on the west edge and
the decoder on the east edge. The interface description lists every port and
register, and this page gives what you need beyond it. Each figure names the
sign-off run that made it, as the runs page lists them. Figures marked R10
come from the first release run of release 2.0, whose layouts the release
run R11 made again byte for byte, with the same figures and hand-off
files. Those marked R9 come from release
1.3's, R7 and R6 from release 1.2.1's, and older ones name the run of the
release that made them. Each still holds where the later releases did not
change the part it describes; release 2.0 lays both levels out anew, so the
figures of timing, power, IR drop, the clock tree and scan are R10's.
Releases 2.1, 2.1.1 and 2.1.2 lay the top out again (release runs R16, R17
and R19) and keep the partition. The partition's figures on this page
therefore hold for it, while the top's are release 2.0's wherever they are
marked R10; the top's figures of release 2.1.2 are in the release notes and
the README, and its hand-off views come from R19.

The block is a 160 MHz grade: it is closed with ``clk_core`` at 6.25 ns
and runs at any period from there to 7.30 ns (137 MHz), with the same
behaviour in every core cycle.

==============================================  ==============  ==============
Figure                                          137 MHz         160 MHz
==============================================  ==============  ==============
Samples per aperture                            137 MS/s        160 MS/s
Soft symbols at the decoder port (100 MHz)      68.5 M/s        80 M/s
Alignment range, 1,024 samples                  7.47 us         6.40 us
Weight update, every 13,700 cycles              100 us          85.6 us
==============================================  ==============  ==============

A station whose apertures differ by more than 6.40 us runs the block at
137 MHz.

What you receive
----------------

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/``, with the checksum of every file in
``build/handoff/SHA256SUMS``. The corners are the kit's slow (1.08 V,
125 °C), typical (1.2 V, 25 °C) and fast (1.32 V, -40 °C) corners, and the
modes are ``func`` and ``shift`` (section Test mode and scan). The fast
corner times the SRAMs with the kit's -55 °C model, the only fast one that it
has.

=============================================  ==================================================================
File                                           Content
=============================================  ==================================================================
``LEVEL.gds``                                  layout, for the top with the four partitions and all ten SRAMs merged in
``LEVEL.lef``                                  abstract with the outline, every pin with its antenna figures, the
                                               supply pins and the obstructions
``LEVEL.v``                                    routed netlist, for the top with four instances of ``mrc_channel``
``LEVEL_slow.spef``, ``_typ``, ``_fast``       extracted parasitics of each corner
``LEVEL_func_slow.lib`` and the other five     timing model of each mode and corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``        constraints of each mode as written from the routed level
``LEVEL_scan.rst``, ``LEVEL_scan.tsv``         scan chains, test controls and the shift order of every chain
``LEVEL_spares.tsv``                           every spare cell with its type, place, orientation and tie nets
=============================================  ==================================================================

The top's LEF, GDS and timing models cover the whole block. The top's
netlist and parasitics stop at the partition instances, so you need the
partition's views as well when you time the top from its netlist.

``make check-views`` holds each view against the layout that it was written
from. It compares the LEF's size, pins and pin shapes with the routed DEF,
the pins and directions of each timing model with the routed netlist, and
the GDS's top cell and bounding box with the LEF (this needs KLayout's
Python module). ``make handoff`` itself refuses a written SDC that names a
path on this machine. ``make check-views-fault`` shows each check refusing a
bad copy.

Changes in release 2.1.2
------------------------

Release 2.1.2 makes an acquisition stop leave register values that the
block had together. The partition and all its views are release 2.0's byte
for byte. The top is laid out again from its new netlist in release 2.0's
die, with the same pin shapes, pin order and supply straps, so you take the
top's views from the new hand-off. ``REVISION`` still reads 0x2100, so
software cannot tell release 2.1.2 from 2.1.1 or 2.1 by it.

* When software writes ``CONTROL.acq_enable`` from 1 to 0, ``OFFSET_K``,
  ``MANUAL`` and the ``WEIGHT`` registers take the values that the channels
  and the combiner take in the cycle after the write (interface
  description, exceptions table). Before, ``MANUAL``'s mask and symbol
  phase came from the write cycle, so a stop in the cycle in which a move
  by an odd shift loaded the offsets kept the old phase with the new
  offsets. Software that stops the acquisition, reads ``MANUAL`` and
  writes it back with its mask turned on gets the right symbols now
  whatever the cycle of the stop. A stop in the cycle before a move leaves
  the mask at 0000, since the move clears the mask in the cycle after that
  write.

Changes in release 2.1.1
------------------------

Release 2.1.1 keeps the slicer on the right sample of each symbol across a
move. The partition and all its views are release 2.0's byte for byte. The
top is laid out again from its new netlist in release 2.0's die, with the
same pin shapes, pin order and supply straps, so you take the top's views
from the new hand-off. ``REVISION`` still reads 0x2100, so software cannot
tell release 2.1.1 from 2.1 by it.

* After a move by an odd number of samples the symbol phase toggles, so the
  decoder port keeps receiving the symbols, not the samples between them
  (specification, Acquisition timing). ``STATUS`` bit 12 can therefore
  change in tracking, at a move; software that takes it as fixed once PHASE
  has ended must read it again after a move. With the rectangular waveform
  nothing changes at the decoder port.

Changes in release 2.1
----------------------

Release 2.1 repairs the function of the register port and of the
acquisition. The partition and all its views are release 2.0's byte for
byte. The top is laid out again from its new netlist in release 2.0's die,
with the same pin shapes, pin order and supply straps, which sign-off's
``frozen`` check compares, so you take the top's views from the new
hand-off. ``REVISION`` reads 0x2100.

* A request that your host raises while the core is in reset now waits and
  completes once after the reset (one raised before the reset is a transfer
  that the reset ends), and a retry raised as soon as
  ``reg_ack`` is low after a cut completes once. ``reg_ack`` never rises
  for a transfer that a reset has cut (interface description, Register
  port). A host that waits for both resets before it retries sees no
  change.
* ``CORR_THRESHOLD`` resets to 0x0089 (137). Software that wrote its own
  value is not affected.
* In tracking the engine's weights are loaded from the third engine update
  decided in TRACK on, so they stay unity for up to 41,100 cycles (257 us
  at 160 MHz, 300 us at 137 MHz) after TRACK is entered, and again after
  every move and fade. ``SETTLE`` needs no minimum.
* A move towards raised repeats no symbol at the decoder port. A move is
  made only while a missing channel is above the power floor, so a dark
  aperture no longer costs the decoder a framing slip every round of
  sweeps. A move towards based still skips about (min + 32) / 2 symbols.

Changes in release 2.0
----------------------

Release 2.0 is a new base layout of both levels, built from RTL and closed
with ``clk_core`` at 6.25 ns, and takes release 1.3's place in the chip
without change: the die, every pin shape, the pin order, the supply pins
and the TopMetal2 straps are release 1.3's, which sign-off's ``frozen``
check compares at both levels. In ``func`` every port behaves as in release
1.3 in every core cycle, and ``REVISION`` reads 0x2000. Every view changes,
so you take all of them from the new hand-off.

* Every ``set_max_delay`` of the top, the reset ports' included, is 6.25 ns
  (section Timing budgets), and the scan ports of chains 0 to 17 take half
  the new period.
* Each partition SRAM is clocked about 0.15 ns ahead of its earliest read
  register (section Clocks), and its inputs come from registers beside its
  pins.
* The partition's port budgets were derived again for 6.25 ns (section
  Timing budgets).
* The chains are stitched again from the new placement and the spare
  groups placed again from it, so the order of the flops in every chain
  and the spare list differ from release 1.3. ``mrc_top_scan.tsv`` and
  ``mrc_channel_scan.tsv`` give the new order.
* A change in metal and via alone reaches less on release 2.0 than on
  release 1.3 (section Spare cells).

Changes in release 1.3
----------------------

Release 1.3 is a new base layout of both levels, built from RTL, and takes
release 1.2.1's place in the chip without change: the die, every pin shape,
the pin order, the supply pins and the TopMetal2 straps are release
1.2.1's, which sign-off's ``frozen`` check compares at both levels. The
function is the same in ``func``, port for port and cycle for cycle, and
``REVISION`` reads 0x1300. Every view changes, so you take all of them
from the new hand-off.

The clocks of held and idle registers are gated (specification, Clock
gates): 5 new gates in each partition and 16 at the top, each with its test
enable on ``scan_en`` and its enable ORed with the reset. In ``shift`` every
gate is open, so every flop shifts as before.

The top's ``clk_core`` trunk is drawn by script down the centre channel,
with an H to the four partitions' clock pins (section Clocks), and the SRAM
registers stand beside their SRAM pins. The top has 59 spare groups
against 51, so that a spare of each type lies within 200 um of every point
where a fix may be needed (section Spare cells).

The chains are stitched again from the new placement, so the order of the
flops in every chain, and so ``scan_out`` in ``shift``, differs from
release 1.2.1. The chain count and clocks are the same:

=========  ============  =====================  ================================
Chains     Clock         Flops                  Through
=========  ============  =====================  ================================
0 to 15    ``clk_core``  560 or 561             ``u_channelJ``, whose chains 0 to 3 are the
                                                top's chains 4J to 4J + 3
16, 17     ``clk_core``  1,423 each             the top's own flops
18         ``clk_dec``   111                    the top's own flops
19         ``clk_reg``   49                     the top's own flops
=========  ============  =====================  ================================

The partition gained two flops (the loop filter's error history), so its
chains hold 560, 561, 560 and 561. ``mrc_top_scan.tsv`` and
``mrc_channel_scan.tsv`` give the new order of every chain.

Changes in release 1.2.1
------------------------

Release 1.2.1 adds the sticky fade flag, ``STATUS`` bit 14 (``fade_seen``),
and steps the metal revision, so ``REVISION`` reads 0x1201. It is otherwise
release 1.2, and only metal and via changed: every cell of release 1.2,
fill included, keeps its master and place, and the outlines, pins, pin
order, supply pins, obstructions and the TopMetal2 straps are unchanged.
The partition is release 1.2's, byte for byte (LEF, GDS, netlist and DEF),
so you keep its views. The top's LEF is unchanged; its GDS, netlist,
parasitics and timing models change.

Software reads ``STATUS`` over the 25 MHz register port far less often
than the weight engine updates its fade bit (bit 13, every 100 us), so a
fade that begins and ends between two reads was never seen. The flag is
set in the cycle after any cycle in which bit 13 is 1 and holds until you
write ``STATUS`` with bit 14 at 1. A clear in a cycle in which bit 13 is 1
leaves the flag set, a write with bit 14 at 0 changes nothing, and
``rst_core_n`` clears it. A fade lasts at least one engine period (13,700
cycles), so a clear written within that time of the read that saw the flag
loses no fade. Bit 13 is 1 while an acquisition searches, so clear the flag
once the acquisition has reached tracking. The interface description gives
the register and the case of a clear that meets a set.

The flag and its logic are spare cells of release 1.2 in the top's spine:

=================  ======================  =============================================
Spare              Cell                    Makes
=================  ======================  =============================================
``spare_g38_9``    ``sg13g2_sdfrbpq_1``    the flag register ``u_register_file.fade_seen``
``spare_g38_0``    ``sg13g2_inv_2``        the flag, inverted
``spare_g38_1``    ``sg13g2_inv_2``        the fade bit, inverted
``spare_g38_2``    ``sg13g2_nand2_1``      address 0x02 and write data bit 14
``spare_g38_3``    ``sg13g2_nor2_1``       the clear: a write strobe with the above
``spare_g38_5``    ``sg13g2_o21ai_1``      the next state: fade, or the flag uncleared
``spare_g44_8``    ``sg13g2_mux2_1``       read data bit 14 at address 0x02
``rev_alt_0``      ``sg13g2_tiehi``        ``REVISION`` bit 0 at 1
=================  ======================  =============================================

The flag register is clocked from an ungated ``clk_core`` leaf
(``clknet_leaf_78_clk_core``, which held 7 sinks and now 8), reset by the
core's synchronized reset and stitched into scan chain 16 between
``u_register_file.g_config[1].value[4]`` and ``loop_ki_port[6]``, which now
holds 1,423 flops. The hand-off's scan description and spare list show it,
and ``eco/metal/mrc_top.used_spares.tsv`` pairs each used spare with its
term and the flop with its RTL register. No net passed the fanout limit of
8.

===============================  ====================  ====================
Change in release 1.2.1          ``mrc_channel``       ``mrc_top``
===============================  ====================  ====================
Registers added or changed       0                     1 added, 1 changed
Cells added, removed, resized    0                     0
Pins moved                       0                     20
Nets routed again                0                     31
===============================  ====================  ====================

The nets routed again include neighbouring nets that the router redrew to
fit the new wires (run R6).

Changes in release 1.2
----------------------

Release 1.2 adds the read-only register ``REVISION`` (0x0B, reads 0x1200)
and spare cells in both levels, and is otherwise release 1.1.1. It was made
as an ECO on release 1.1.1's routed layouts: no cell of release 1.1.1 moved,
and the outlines, pins, pin order, supply pins and obstructions are
unchanged. The partition's LEF is byte for byte that of release 1.1.1, so
you keep your placement and routing to the block.

* ``REVISION`` gives the base-layer revision in bits 15:8 (0x12) and the
  metal revision in bits 7:0 (0x00). Each bit is a tie cell of its own,
  placed beside the register port's read logic with the opposite tie cell
  next to it, so a later metal-only release can step the metal revision
  (section Spare cells).
* The partition holds 32 groups of spare cells and the top's spine 51
  (section Spare cells). The hand-off adds a spare list for each level.
* The top's functional patch rebuilds the register port's read path with
  the revision cells. The partition's logic is unchanged, and its timing
  models differ from release 1.1.1's only by the spares' tie wiring.

===============================  ====================  ====================
Cells touched by the ECO         ``mrc_channel``       ``mrc_top``
===============================  ====================  ====================
Registers whose logic changed    0                     16
Cells added                      384                   2,498
Cells removed                    0                     417
Cells moved or resized           0                     0
Nets routed again                222                   4,468
===============================  ====================  ====================

The cells added include the spares. The nets routed again include
neighbouring nets that the router redrew to fit the new wires (run R5).

Changes in release 1.1.1
------------------------

Release 1.1.1 changes only the partition's testbench and is otherwise
release 1.1, with the same layouts, views and checksums. The partition is
now tested at its own ports, and both levels are ``SIGNOFF PASS`` under the
release bars (release run R4). The partition's power comes from its own
testbench's workload and moved from 17.07 to 17.09 mW, the top's from 81.62
to 81.69 mW, and the partition's static drop from 0.050% to 0.049% per
rail (Power, Supply).

Changes in release 1.1
----------------------

Release 1.1 changes the carrier loop's gains and is otherwise release 1.0.
It was made as a functional ECO on release 1.0's routed layouts, so the
outlines, pins, pin order, supply pins, obstructions and the placement of
every cell that the change did not need are those of release 1.0, and you
keep your placement and routing to the block.

* ``LOOP_KP`` and ``LOOP_KI`` reset to 0x4000 and 0x01D1, a loop damping of
  0.70 at a natural frequency of 216 kHz (release 1.0: 0x0800 and 0x0040,
  a damping of 0.06). The block now settles after a reset without a
  register write.
* The loop filter adds its proportional product times 4, so a ``LOOP_KP``
  code gives 4 times the proportional gain of release 1.0. Software that
  wrote ``LOOP_KP`` for release 1.0 must write a quarter of the code for the
  same loop (0xFFFF becomes 0x4000). ``LOOP_KI`` keeps its scale. The
  specification's section Loop gains gives the widest loop that the latency
  holds and the gain pair for it.
* The partition's timing models change, since its loop filter's sum has new
  cells. Its LEF is byte for byte that of release 1.0.
* The top's LEF, pins and outline are unchanged; its GDS contains the new
  partition.

===============================  ====================  ====================
Cells touched by the ECO         ``mrc_channel``       ``mrc_top``
===============================  ====================  ====================
Registers whose logic changed    32                    18
Cells added                      487              267
Cells removed                    263                   89
Cells moved or resized           0                     0
Nets routed again                967                   781
===============================  ====================  ====================

Spare cells
-----------

Both levels carry groups of spare cells for fixes made in metal and via
alone. Each group holds ten spares and two tie cells:

=====================  ======  =========================================================
Cell                   Count   Fix shape
=====================  ======  =========================================================
``sg13g2_inv_2``       2       an inverted polarity; two around a spare flop give a
                               register that resets to 1
``sg13g2_nand2_1``     1       a gate added to a decode
``sg13g2_nor2_1``      1       a gate added to a decode
``sg13g2_a21oi_1``     1       an and-or term, a qualified enable
``sg13g2_o21ai_1``     1       an or-and term
``sg13g2_a22oi_1``     1       a two-way select
``sg13g2_xnor2_1``     1       a compare bit or a conditional inversion
``sg13g2_mux2_1``      1       the hold path of a register bit
``sg13g2_sdfrbpq_1``   1       a register bit, scan flop with asynchronous reset
``sg13g2_tielo``       1       holds every input of the group
``sg13g2_tiehi``       1       a constant 1 for a fix
=====================  ======  =========================================================

The types follow release 1.1's functional patch, whose cells were mostly
inverters, two-input NAND and NOR gates and and-or-invert gates, and the
common fix shapes above. Every spare input, the flop's clock, reset, data
and scan inputs included, is on the group's low tie (net ``spare_gNN_lo``),
and every spare output drives a net of its own with no load
(``spare_gNN_K_PIN``). A spare flop's clock pin is tied low rather than put
on the clock tree: an unused flop then adds no load, power or sink to the
tree, and its reset held low keeps it at 0 from power-up. A fix that uses
one moves its clock pin onto the nearest leaf net of its clock and its
reset pin onto its domain's reset net, which adds one sink to that leaf,
so you time the change again. A free spare flop is on no scan chain, and
the scan description lists it apart. A used one is stitched into the
nearest chain of its clock, and the chain table is written again from the
final netlist.

=================  ======  ============  ============  ==============================
Level              Groups  Spare cells   Share         Farthest logic cell to the
                                                       nearest spare of each type
=================  ======  ============  ============  ==============================
``mrc_channel``    33      396           2.4%          168 um (flop), 163 um (others)
``mrc_top``        59      708           2.6%          169 um (flop), 174 um (others)
=================  ======  ============  ============  ==============================

The spare cells count with the ties, and the share is against the level's
own placed cells. The top also holds the 16 opposite tie cells of
``REVISION`` (``rev_alt_K``, net ``rev_alt_K_out``). The pitch follows from
the wire delay that a fix can afford at 6.25 ns. At the slow corner a wire
carries 0.194 fF/um, and a small gate adds 5.1 ps (``sg13g2_nand2_1``) to
9.4 ps (``sg13g2_a21oi_1``) per fF, so a fix that runs to a spare and back
costs about 2.8 ps per um of distance. At 200 um that is 0.56 ns, under a
tenth of the period. In the partition the groups stand on a grid of
160 um where logic lies, with more groups where logic lies farther (beside
the SRAMs and at the edges) and in the densest bins, up to 2.5% of the
logic cells. At the top every point of the rows lies within 160 um of a
group's seed, so that the buffers that routing adds where placement left
no logic are covered too. ``make spare-distance`` measures the distance to
the nearest spare of each type for every logic cell, and fails above
200 um. The figures are from run R10, with the plans written again from
release 2.0's placement.

To use the spares you write a metal-only patch of ``metal_rewire INSTANCE
PIN NET`` lines, each moving an existing input pin onto an existing net:
the spare's inputs from its tie net onto the signals, and the loads onto
the spare's output net. The flow's metal-only stage (flow/README.rst)
applies it to the routed database, routes only the touched nets again and
fails if any cell, fill included, is added, removed, resized or moved, then
proves the netlist equal to the one synthesized from the changed RTL.
Release 1.2.1's fade flag was made so (section Changes in release 1.2.1).
The spare lists mark the used spares. Release 2.0 uses none, and the
distance in the table above is measured over all of them.

Release 2.0 spends most of the top's setup margin on speed. A spare 200 um
away costs up to 0.56 ns, so a metal-only change on release 2.0 reaches
only paths with at least 0.6 ns of slack. Release 1.2's read-path patch
went to the register file's read multiplexer (``access_rdata``), which now
has +0.630 ns of setup at the slow corner, and release 1.2.1's fade flag to
its write decode, which has +1.160 ns (run R10, ``make path-classes``).
Both reach the 0.6 ns, the read side by 0.03 ns only, so a change there
must use the spares nearest to the multiplexer.

Outline and pins
----------------

The die is 2,601.12 x 1,799.28 um, as the ``DIEAREA`` of the routed top
gives it. The partitions, 1,267.68 x 646.38 um each, stand 2 x 2 with 24.96 um
between the columns. ``u_channel0`` and ``u_channel1`` form the north half in
orientation N, and ``u_channel2`` and ``u_channel3`` the south half in FS. The
spine runs between them from 669.06 to 1,130.22 um above the south edge, with
the output buffer's two SRAMs stacked at its east end.

==============  =============================  ===========
Instance        Lower-left corner (um)         Orientation
==============  =============================  ===========
``u_channel0``  (20.16, 1,130.22)              N
``u_channel1``  (1,312.80, 1,130.22)           N
``u_channel2``  (20.16, 22.68)                 FS
``u_channel3``  (1,312.80, 22.68)              FS
==============  =============================  ===========

Release 2.0.1 moved the east partitions (``u_channel1``, ``u_channel3``) and
the output buffer's SRAMs 0.48 um west of release 2.0's places (1,313.28 um),
so that the centre channel is 24.96 um, within the requirements' 25 um. The
die, the pin shapes and the pin order are release 2.0's.

.. figure:: images/mrc_top_pins.svg
   :width: 100%

   Pins of the routed top by group, with the middle of the north edge
   enlarged. ``make pin-map`` draws it from the routed DEF.

Every signal pin is 0.2 um wide and reaches 0.72 um into the die from its
edge. Positions are along the edge, from the west edge for the north pins and
from the south edge for the others. The LEF holds the exact place of each
pin.

=====  ===================================================  =========================  ==============
Edge   Pins                                                 Position                   Layers
=====  ===================================================  =========================  ==============
North  ``clk_core``                                         1,300.32 um, the middle    Metal4
North  ``reg_*`` (43), ``clk_reg``, ``rst_core_n``,         1,227.36 to 1,310.88 um    Metal2, Metal4
       ``rst_reg_n``
North  ``clk_dec``, ``rst_dec_n``                           1,400.16 um                Metal4, Metal2
West   ``adc0_*``, ``adc1_*`` (34)                          1,116.78 to 1,130.22 um    Metal3, Metal5
West   ``scan_in``, ``scan_out`` (40)                       684.18 to 1,115.94 um      Metal3, Metal5
West   ``scan_en``, ``test_mode``                           976.50 and 996.66 um       Metal3
West   ``adc2_*``, ``adc3_*`` (34)                          669.90 to 683.34 um        Metal3, Metal5
East   ``dec_data``, ``dec_valid``, ``dec_ready`` (34)      874.02 to 937.02 um        Metal3, Metal5
=====  ===================================================  =========================  ==============

Every north pin lies within 100 um of the middle of the edge, and the west
and east pins lie beside the spine. The LEF blocks Metal1 to TopMetal1 over
the whole outline. On TopMetal2 it holds only the supply straps.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and the SRAMs'
array supply is on the same ``VDD``. The top's supply pins are its TopMetal2
straps, 29 for each net, 4 um wide and horizontal, at a pitch of 60 um for each
net. They run across the core from 20.16 to 2,580.96 um, with ``VSS`` at
37.68 + 60 k um and ``VDD`` at 67.68 + 60 k um above the south edge
(k = 0 to 28). Under them lie TopMetal1 straps in the spine, a Metal5 grid
over the spine's SRAMs and the Metal1 rails. Each partition is fed at its own
TopMetal1 straps (2.2 um wide, 40 um apart), which the top's straps cross and
join by vias.

The drop below assumes that the chip feeds each strap at both its ends and
nowhere else, at the west and east edges of the core (x = 22.16 and
2,578.96 um, 116 points in all). This is a requirement on the chip. Your
supply ring must join every TopMetal2 strap of ``VDD`` and ``VSS`` at both
ends, and its resistance must be small against the straps', because the
analysis holds the ends at the ideal supply. One strap is 640 squares of
TopMetal2 from end to end, about 9.3 ohm at the kit's 0.0145 ohm per square.

The current per rail is the power at the workload (section Power) divided by
1.2 V. The partition's row is for one instance. The top's figure holds the
four partitions, so it is the block's whole current. The static drop of each rail is summed over the two levels against
3% (``make ir-sum``), of which 2.0% is the partition's and 1.0% the top's.

===============  ===  ================  ================  ================  ======
Level            Run  Current per rail  Drop of VDD       Drop of VSS       Limit
===============  ===  ================  ================  ================  ======
``mrc_channel``  R5   14.2 mA           0.588 mV, 0.049%  0.592 mV, 0.049%  2.0%
``mrc_top``      R5   68.1 mA           2.53 mV, 0.211%   1.90 mV, 0.158%   1.0%
Sum                                     0.260%            0.208%            3%
===============  ===  ================  ================  ================  ======

Clocks
------

=============  ==========  ======================================  ================================
Clock          Period      Pin                                     Drives
=============  ==========  ======================================  ================================
``clk_core``   6.25 ns     north, at the middle of the edge        both levels' datapaths, the weight
                                                                   engine and the register file
``clk_dec``    10.0 ns     north, 99.60 um east of the middle      read side of the output buffer
                                                                   and the decoder port
``clk_reg``    40.0 ns     north, 31.92 um west of the middle      register port
=============  ==========  ======================================  ================================

The three clocks are asynchronous to each other, and every crossing inside
the block passes a synchronizer or a Gray-coded pointer. ``clk_core`` comes
from the optical front end. Its pin's wire runs down the centre channel to
a buffer at the channel's mouth, which drives a drawn trunk to the middle
of the spine and an H to a buffer beside each of the four partitions'
clock pins (``doc/images/mrc_top_clock_trunk.png``). The top's own sinks
hang from a tree that the tree builder builds from the same pin, delayed
at its root by delay cells so that its sinks meet the partitions' mean
sink arrival. In each partition the two SRAMs' clock pins hang on a buffer
of their own, which brings them about 0.15 ns ahead of the earliest of
their read registers (specification, SRAM clocks), and the clock report
gives that offset for every copy.

Your tree must deliver each clock to its pin early by the block's insertion
delay, so that the block's registers see the edge together with the front
end's and the decoder's. The block keeps its insertion at most 5.1 ns from
the ``clk_core`` pin to every flop and SRAM clock pin of both levels, with
at most 0.7 ns of skew over all of them. The port budgets count from the mean
arrival at the block's registers, which is the figure that you balance
against. The written SDCs carry those figures; the table gives the clock
report's, over every flop and SRAM clock pin.

=============  ============================  ====================  ====================
Clock          Mean arrival at the sinks,    Latest insertion,     Skew, slow / fast
               slow / fast (R19)             slow / fast
=============  ============================  ====================  ====================
``clk_core``   2.049 / 0.845 ns              2.245 / 0.927 ns      0.291 / 0.120 ns
``clk_dec``    1.331 / 0.552 ns              1.432 / 0.595 ns      0.235 / 0.098 ns
``clk_reg``    0.501 / 0.203 ns              0.529 / 0.214 ns      0.007 / 0.003 ns
=============  ============================  ====================  ====================

The latest insertion and the skew of each clock are in the clock report of
the sign-off build (``make clock-report``), of which the runs records keep
an excerpt.

Resets
------

Each reset port (``rst_core_n``, ``rst_dec_n``, ``rst_reg_n``) is active
low. It resets its domain at once and is released through a two-stage
synchronizer in that domain. The partitions receive the top's synchronized
core reset, so all five core-domain blocks leave reset in the same cycle.

Hold each reset low for at least 200 ns, which is five ``clk_reg`` cycles,
with all three clocks running. That is long enough for the slowest clock to
see the reset through its synchronizer and for the other domains to see it
through theirs. You can release the three resets in any order. The decoder
port shows no word until both the core and the decoder side are out of
reset, and the register port takes no request until the core is ready.

A reset of one domain alone acts as follows.

=================  ==========================================================================
Reset alone        Effect
=================  ==========================================================================
``rst_core_n``     Resets both levels' core logic, the register file to its defaults and the
                   buffer's write side. The read side drops ``dec_valid`` and empties. The
                   register port clears its handshake, drops ``reg_ack`` and takes no request
                   until the core is ready again.
``rst_dec_n``      Resets the buffer's read side. The write side empties the buffer and drops
                   and counts symbols until the read side is out of reset.
``rst_reg_n``      Resets the register port. The core side clears its acknowledge. A write
                   already performed stays performed, and the registers keep their contents.
=================  ==========================================================================

Note that a symbol that reaches the buffer in the two core cycles after
``rst_dec_n`` is asserted can be lost without being counted (interface
description, section Decoder port).

Start-up sequence
-----------------

After reset the block is in manual mode with every loop open, the offsets at
0 and unity weights, and it writes no symbols because the combine mask is
empty. To start the automatic acquisition, write ``CONTROL`` = 0x0003
(``acq_enable`` and ``weight_auto``). You can follow it in ``STATUS``. The
search takes about three sweeps of 20,544 cycles at 16 lags, and symbols
reach the decoder port once the first channel's loop is closed.

Test mode and scan
------------------

Scan is full. Every flip-flop is a mux-D scan flop except the first stage of
each synchronizer (28 flops at the top), and every clock gate takes its test
enable from ``scan_en``. For the whole test you set ``test_mode`` to 1, so
that the reset synchronizers pass their ports straight through, and you hold
the three resets high. Run every clock at a period of 40 ns, set ``scan_en``
to 1 to shift and to 0 to capture, and capture one clock domain at a time,
because hold between the clocks is not checked in the ``shift`` mode.

The top has 20 chains with 11,974 scan flops in all. Chain K runs from
``scan_in[K]`` to ``scan_out[K]``, both on the west edge.

=========  ============  =====  ================================================
Chains     Clock         Flops  Through
=========  ============  =====  ================================================
0 to 15    ``clk_core``  560    ``u_channelJ``, whose chains 0 to 3 are the top's
                                chains 4J to 4J + 3 (561 in chains 1 and 3)
16         ``clk_core``  1,423  the top's own flops
17         ``clk_core``  1,423  the top's own flops
18         ``clk_dec``   111    the top's own flops
19         ``clk_reg``   49     the top's own flops
=========  ============  =====  ================================================

No chain mixes clocks or passes an inverter, so none needs a lockup latch.
``mrc_top_scan.tsv`` lists every chain's flops in shift order, starting next
to the scan-in pin. Each rising edge of a chain's clock with ``scan_en`` at 1
moves every bit one position on. A chain of N flops therefore shows the first
bit shifted in at its scan-out pin after N edges, and you load a pattern
starting with the bit for position N. ``make scan-shift`` shifts a pattern
through every chain of the routed netlists in the simulator.

Timing budgets
--------------

The table gives the delay outside the block that the constraints of the top
allow at each interface. Every clocked budget counts from the mean arrival
of its clock at the block's registers, and the minimum delay outside is 0 ns
throughout. An input budget is the latest arrival at the pin after the clock
edge, and an output budget is the time that your logic needs between the pin
and the next edge. Every input is driven by ``sg13g2_buf_4`` and every output drives
15 fF. The clocks carry 0.22 ns of setup and 0.05 ns of hold uncertainty, and
cells and wires are derated by 5% either way.

=====================  ===============================  ================  ==========================  ====================
Interface              Ports                            Clock             ``func``                    ``shift``
=====================  ===============================  ================  ==========================  ====================
ADC inputs (west)      ``adc*``                         ``clk_core``      input 3.30 ns               input 3.30 ns
Decoder port (east)    ``dec_ready`` in, ``dec_data``   ``clk_dec``       4.50 ns both ways           4.50 ns both ways
                       and ``dec_valid`` out
Register port (north)  ``reg_*``                        ``clk_reg``       20.0 ns both ways           20.0 ns both ways
Scan data (west)       ``scan_in``, ``scan_out``        the chain's       half its period, 3.125 ns   20 ns both ways
                                                                          for chains 0 to 17, 5.0 ns
                                                                          for 18, 20 ns for 19
Test controls (west)   ``scan_en``, ``test_mode``       ``clk_core``,     held at 0                   input 20 ns
                                                        every clock in
                                                        ``shift``
Resets (north)         ``rst_*``                        asynchronous      at most 6.25 ns to the      at most 6.25 ns to
                                                                          synchronizers, no hold      every reset pin
=====================  ===============================  ================  ==========================  ====================

In mission mode you must hold ``test_mode`` and ``scan_en`` at 0, as the
``func`` constraints assume.

The partition's own boundary is budgeted register to register, with the
budgets of the interface description (Partition ports), derived for
6.25 ns in the specification (Partition boundary budgets). Inside the top
these budgets are checked by flat timing across both levels and by ``make
port-budgets``, which measures the time outside every partition port.

Timing exceptions
-----------------

The top's constraints hold four path exceptions and three case analyses in
the ``func`` and ``shift`` modes, and the partition's hold one case analysis.
The table gives the endpoints that each one covers in the routed netlists.
The ``flow`` mode, which only the layout flow reads, sets ``test_mode`` to 0
as ``func`` does and leaves ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 22 10 42 26

   * - Exception
     - Mode
     - Endpoints covered
     - Reason
   * - ``set_max_delay 6.25 -ignore_clock_latency`` from each clock to each
       other clock
     - ``func``, ``flow``
     - From ``clk_core`` to ``clk_dec``, the first stages of the output
       buffer's write Gray pointer and ``core_alive`` synchronizers. From
       ``clk_dec`` to ``clk_core``, those of the read Gray pointer and
       ``dec_alive``. From ``clk_core`` to ``clk_reg``, the ``core_ready`` and
       acknowledge synchronizers and the read data register ``reg_rdata``.
       From ``clk_reg`` to ``clk_core``, the request synchronizer and the
       registers and clock-gate enables of the register file that take the
       held request fields. ``flow`` adds the scan enables of ``clk_dec`` and
       ``clk_reg`` flops, because ``scan_en`` is timed from ``clk_core``
       there.
     - The clocks are asynchronous. Each crossing passes a synchronizer or is
       held steady by the register port's handshake, so only its wire delay
       is bounded.
   * - ``set_false_path -hold`` from each clock to each other clock
     - all three
     - The endpoints of the bound in ``func`` and ``flow``. In ``shift`` the
       crossing endpoints and the scan enables that ``scan_en`` reaches as
       timed from the edges of the other two clocks.
     - Unrelated clocks have no hold relation, and in ``shift`` the tester
       captures one domain at a time.
   * - ``set_max_delay 6.25 -ignore_clock_latency`` from ``rst_core_n``,
       ``rst_dec_n`` and ``rst_reg_n``
     - all three
     - In ``func`` and ``flow``, the reset pins of the six synchronizer flops
       and the bypass inputs of the three test-mode multiplexers. In
       ``shift``, the reset pins of every flop of the top, the enables of its
       clock gates and the ``rst_n`` pins of the four partitions.
     - The resets are asynchronous, so they get a bound in place of a clocked
       budget.
   * - ``set_false_path -hold`` from the three reset ports
     - all three
     - None, because no hold path starts at a port without an input delay.
     - Reset assertion needs no hold check.
   * - ``set_case_analysis 0`` on ``test_mode``
     - ``func``, ``flow``
     - Holds the reset bypass off, so the flop reset pins, clock-gate enables
       and partition resets that ``test_mode`` would reach are timed from the
       synchronizers instead.
     - The synchronizers drive the reset tree in mission mode.
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - Leaves the scan enables of the top's flops and clock gates untimed.
     - Scan is off in mission mode.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - Turns the bypass on, so the reset ports reach the endpoints of their
       bound, and the recovery and removal checks from the synchronizers are
       not timed.
     - Scan controls every reset.
   * - ``set_case_analysis 0`` on ``scan_en`` of ``mrc_channel``
     - ``func``
     - Leaves the scan enables of the partition's flops and clock gates
       untimed.
     - Scan is off in mission mode.

The output buffer's SRAMs are timed on the clock of each port and need no
exception. Sign-off reports 7 exceptions for the top, which are the seven
lines of the SDC that ``func`` and ``shift`` read, and 1 for the partition.
Its count of excepted endpoints takes an endpoint once for each exception and
mode that covers it, and counts the hold cut of the resets with the
endpoints of their bound.

No register-to-register path inside one clock is excepted in ``func``. You
can check this with ``make exception-report``, which runs
``scripts/exception_report.tcl`` on the routed netlist, slow Liberty views
and parasitics of each level in each mode and writes its reports to
``build/backend/exceptions/``. The script reads the SDC with the path
exceptions held back and times every check of each clock against the paths
from registers of the same clock (setup, hold, recovery, removal and output
checks). It then applies the exceptions and times the same checks again. It
fails if a check is lost, changes its slack or comes under a delay bound, or
if an exception matches a path from a register of the capturing clock. In
R13 the top's report for ``func`` ends with this line::

    exceptions: PASS mrc_top func: 4 path exceptions in 14 calls over 651 endpoints, 18936 same-clock register checks, 0 excepted, 0 changed

These checks include the recovery and removal checks of the reset pins
behind the synchronizers, so the reset tree is timed against the period.
The report counts an endpoint once for each call that covers it, and finds
9,528 in ``shift`` and 975 in ``flow``. Freeing either case analysis of
``func`` adds no same-clock check, and the partition gives 9,206 checks
with none changed. ``make exception-report-fault`` adds a false path
between two ``clk_core`` registers of the output buffer, and the report
then fails.

Power
-----

Power is computed at the typical corner in the ``func`` mode with the
switching activity of a ``workload`` run at 6.25 ns. For the top it is the
system testbench's (verification page, section Runs). In that run four
shaped channels with unequal gains, phases, small carrier offsets and noise
are acquired automatically with the engine's weights and then tracked with
``dec_ready`` high. The activity is counted over its last 16,384 cycles
(510,103 to 612,503 ns), which fall in tracking. For the partition it is
the partition testbench's ``workload`` run, which replays channel 1 of
that run at the partition's ports over the whole run (612,325 ns), so it
also holds the acquisition. At 137 MHz the block draws about 137/160 of
these figures.

=========================  =====================  =====================
Figure                     ``mrc_channel`` (R19)  ``mrc_top`` (R19)
=========================  =====================  =====================
Total                      19.10 mW               87.14 mW
Internal                   14.15 mW               7.28 mW
Switching                  4.95 mW                3.47 mW
Leakage                    0.004 mW               0.006 mW
Clock network              2.83 mW                2.55 mW
Macros                     3.19 mW                78.30 mW
=========================  =====================  =====================

Internal, switching and leakage power are those of the level's own cells and
SRAMs, and for the partition they add up to its total. The clock network and
the macros are parts of the total. At the top the macros are the output
buffer's two SRAMs and the four partitions, each taken at the partition's
total, so the top's total is the power of the whole block. Release 1.3 drew
16.05 mW and 72.85 mW over the same cycles at 137 MHz.

Limitations and open items
--------------------------

* The timing models of ``mrc_top`` leave out the path exceptions that are
  given with ``-to``, which are the bound and the hold cut between the clocks.
  The model writer warns of this. The models can therefore be tighter than
  the block at the clock crossings.
* The written SDCs refer their port budgets to the clock pin of an internal
  register with ``-reference_pin``, because the budgets count from the mean
  arrival at the registers. Time the block with its netlist, parasitics and
  the partition's views, or with its timing model, together with the SDC's
  budgets. The SDC alone does not constrain the block as a macro.
* The drawn ``clk_core`` trunk feeds only the partitions' clock pins; the
  top's own sinks hang from the tree builder's tree. In the partition the
  write data comes from the input and first staging registers, which also
  feed the short delays, and is not registered at the SRAM pins.
* Release 2.0 is signed off at the partition and open at the top, where the
  system runs catch 25 of the 30 mutants drawn against a bar of 26 (release
  notes). The layouts, timing, power and every other check of the top
  pass.
* At 6.25 ns the partition's setup slack is +0.107 ns at sign-off, and a
  metal-only change reaches only paths with 0.6 ns of slack (section Spare
  cells).
* The IR drop is static, with ideal supplies at the strap ends. Your ring,
  bumps and package add to it, and no dynamic drop was analysed.
