Kebnekaise-MRC release notes
============================

Release 2.1.2
-------------

Release 2.1.2 repairs one fault of the function at the hand-over from the
acquisition controller to the registers, which the base shares with the
deep-alignment derivative. The partition and all its views are release
2.0's byte for byte. The top is synthesized and laid out again in release
2.0's die, pins and supply straps. ``REVISION`` still reads 0x2100, so
software cannot tell release 2.1.2 from 2.1.1 or 2.1 by it.

What changed
~~~~~~~~~~~~

* Acquisition stop. When ``acq_enable`` went from 1 to 0, the registers
  took the offsets, loop enables and weights that the channels take in the
  cycle after the write, but the mask and the symbol phase that the
  combiner held in the cycle of the write. Where the controller changes
  the mask or the phase in that cycle, the registers kept values that the
  block never had together. Since release 2.1.1 toggles the phase in the
  cycle in which a move by an odd shift loads the offsets, a stop
  performed in that cycle kept the shifted offsets with the old phase, and
  once software wrote ``MANUAL`` back about 43% of the symbols were wrong.
  The registers now take the mask and the phase that the combiner takes in
  the cycle after the write, as they take the rest (interface description,
  exceptions table).
* Layout: the top's routed ECO holds every partition input to the
  partition's port budget, where it held only the ADC inputs; the new
  layout had left the wire into ``loop_ki`` 0.060 ns over its budget
  (layout flow, Clock trees, routing and sign-off).
* Tests: the symbol-phase bench has a run ``stop`` that gets a stop
  performed in that cycle and checks the registers and the symbols after
  the write-back (verification page). The reference model follows the
  change; no case file changed.

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

The release run R19 built commit 17ebb14 from a clean clone with an empty
build folder. ``make signoff`` found the partition's views equal to release
2.0's checksums and gave SIGNOFF PASS for the partition (31 passed) and the
top (33 passed) under the release bars, with ``lock``, ``frozen``,
``record`` and the goals judged; every one of its own steps passed, and
``make handoff`` wrote the hand-off views. The same run signed off the
derivative's levels under the ordinary bars (README). The release run R18,
of the same RTL, had failed the project's port budget check, which the
routed ECO's new bound answers.

============================================  ================  ================
Figure                                        Release 2.1.2     Release 2.1.1
                                              (R19)             (R17)
============================================  ================  ================
Setup slack, top, slow corner (goal +0.25)    +0.601 ns         +0.730 ns
Hold slack, top                               +0.086 ns         +0.097 ns
Setup and hold slack, partition               +0.107, +0.097    the same
Flat timing, setup and hold                   +0.190, +0.101    +0.190, +0.099
Block power at 160 MHz (goal 90.0 mW)         87.14 mW          86.85 mW
Partition power (goal 19.3 mW)                19.10 mW          19.10 mW
Top's own clock network (limit 3.5 mW)        2.55 mW           2.55 mW
Clock insertion and skew, slow                2.245, 0.291 ns   2.327, 0.272 ns
Static IR drop, VDD / VSS, both levels        0.180% / 0.228%   0.182% / 0.228%
Top cells, synthesized                        21,236            21,158
Top spare distance (limit 200 um)             191 um            161 um
Port budgets, least margin                    0.139 ns          0.217 ns
Top mutants, all / control                    26 of 30, 19/20   26 of 30, 18/20
============================================  ================  ================

The top's mutant draw changed with the RTL's lines; its survivors are
those of release 2.1 (README). The spare distance rose from 161 to 191 um,
within its 200 um limit, with the same spare plan; its farthest logic
cells are configuration registers of the register file and repair
buffers.

A stop in the cycle before a move now leaves the mask 0000 with the loop
enables of the kept channels, since the move clears the controller's mask
in the cycle after that write. A stop during a move towards raised ends the
write suppression, so symbols can reach the decoder port a second time;
this is as in earlier releases and not specified.

Later tests
~~~~~~~~~~~

The acquisition bench has a run ``spread`` in which every channel is found
but the found offsets spread over more than the range, so REBASE must drop
one; ``make acquisition-mutants`` requires it to fail when REBASE keeps
every found channel (verification page). The RTL and the layouts are
unchanged. The release run R20 built commit df8a671, which adds them, from
a clean clone with an empty build folder and gave SIGNOFF PASS at both
base levels under the release bars. Every own step passed, and every
figure of the sign-off reports and the own steps equals R19's in both
products.

Release 2.1.1
-------------

Release 2.1.1 repairs one fault of the function in the acquisition, which
the base shares with the deep-alignment derivative. The partition and all
its views are release 2.0's byte for byte. The top is synthesized and laid
out again in release 2.0's die, pins and supply straps. ``REVISION`` still
reads 0x2100, so software cannot tell release 2.1.1 from 2.1 by it.

What changed
~~~~~~~~~~~~

* Moves by an odd number of samples. A move adds one shift to every kept
  channel's offset. When the shift was odd, every symbol's samples reached
  the combiner one cycle parity later while the symbol phase kept the
  value that PHASE had chosen, so the slicer took the sample between two
  symbols: with the shaped waveform about 42% of the symbols after such a
  move were wrong, every other round while an aperture above the power
  floor stayed unfound, and for good once a missing aperture was found in
  the raised position. The symbol phase now toggles with an odd shift
  (specification, Acquisition timing), and ``STATUS`` bit 12 shows it.
* Tests: a symbol-phase bench for each top with the shaped waveform, moves
  by odd and even shifts and an aperture that joins after an odd move
  (verification page). The reference model follows the change. No top
  case file changed; the partitions' run files recorded from system runs
  did, and with them the partition's power figure.

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

The release run R17 built commit b6c2f89 from a clean clone with an empty
build folder. ``make signoff`` found the partition's views equal to release
2.0's checksums and gave SIGNOFF PASS for the partition (31 passed) and the
top (33 passed) under the release bars, with ``lock``, ``frozen``,
``record`` and the goals judged; every one of its own steps passed, and
``make handoff`` wrote the hand-off views. The same run signed off the
derivative's levels under the ordinary bars (README).

============================================  ================  ================
Figure                                        Release 2.1.1     Release 2.1
                                              (R17)             (R16)
============================================  ================  ================
Setup slack, top, slow corner (goal +0.25)    +0.730 ns         +0.546 ns
Hold slack, top                               +0.097 ns         +0.083 ns
Setup and hold slack, partition               +0.107, +0.097    the same
Flat timing, setup and hold                   +0.190, +0.099    +0.190, +0.100
Block power at 160 MHz (goal 90.0 mW)         86.85 mW          87.30 mW
Partition power (goal 19.3 mW)                19.10 mW          19.19 mW
Top's own clock network (limit 3.5 mW)        2.55 mW           2.58 mW
Clock insertion and skew, slow                2.327, 0.272 ns   2.152, 0.272 ns
Static IR drop, VDD / VSS, both levels        0.182% / 0.228%   0.215% / 0.284%
Top cells, synthesized                        21,158            21,218
Top spare distance (limit 200 um)             161 um            174 um
Port budgets, least margin                    0.217 ns          0.123 ns
Top mutants, all / control                    26 of 30, 18/20   26 of 30, 19/20
============================================  ================  ================

The partition's power is lower only because its workload run file changed;
its layout is release 2.0's. The top's mutant draw changed with the RTL's
lines: its new control survivor writes an engine Q weight at an update
with G = 0, which loads nothing, and the next update with G > 0 writes it
again before its load, so by reasoning it changes no port.

Release 2.1
-----------

Release 2.1 repairs five faults of the function at the register port and
in the acquisition, which the base shares with the deep-alignment
derivative. The partition and all its views are release 2.0's byte for
byte. The top is synthesized and laid out again in release 2.0's die, pins
and supply straps, and ``REVISION`` reads 0x2100.

What changed
~~~~~~~~~~~~

* Register port after a core reset. The core-ready flag fell two to three
  ``clk_reg`` edges after ``rst_core_n``, so a request raised in a core
  reset could be taken and then hung, a retry raised at once after a cut was never acknowledged or
  took the cut transfer's acknowledge, and a read could be acknowledged
  with cleared data. The ``rst_core_n`` port now clears the flag at once,
  and a cut returns to IDLE at once when the host has already lowered
  ``reg_req``.
* Register port reset during an access. The access fields had an
  asynchronous reset and feed the register file's decode and clock-gate
  enables, so a port reset in the access strobe could write a part-cleared
  address and data. They now have no reset and hold whenever the core can
  sample them, which the top's crossing waiver states.
* ``CORR_THRESHOLD`` resets to 0x0089 (137), derived from the metric's
  distribution (specification, Sign correlator): at 100 about 42% of sweeps
  without alignment found a channel, and pass 0 could keep a channel at a
  wrong delay.
* The first weights in tracking. TRACK loaded the first update decided in
  it, whose window could hold only cycles before the loops closed, and
  with data of non-zero mean the sum cancelled. Weights now load from the
  third update decided in TRACK, whatever ``SETTLE`` is.
* Moves. A move towards raised repeated hundreds of symbols at the decoder
  port, and moves were made after every fruitless round also while the
  missing aperture had no signal. Writes now stay suppressed through the
  repeated span, and a move is made only while a missing channel is above
  the power floor.
* Tests: an acquisition bench and a register-port reset bench for each
  top, beside the locked benches, and a unit bench of the port
  (verification page). The reference model follows every change, and the
  case files were written again.
* The reset synchronizers' test-mode bypass is a kit multiplexer, so that
  synthesis cannot merge it into the logic behind the reset, where a reset
  port reached clock-gate enables past its synchronizer.

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

The release run R16 built commit 2b1f002 from a clean clone with an empty
build folder. ``make signoff`` found the partition's views equal to release
2.0's checksums and gave SIGNOFF PASS for the partition (31 passed) and the
top (33 passed) under the release bars, with ``lock``, ``frozen``,
``record`` and the goals judged; every one of its own steps passed, and
``make handoff`` wrote the hand-off views. The same run signed off the
derivative's levels under the ordinary bars (README).

============================================  ================  ================
Figure                                        Release 2.1       Release 2.0.1
                                              (R16)             (R13)
============================================  ================  ================
Setup slack, top, slow corner (goal +0.25)    +0.546 ns         +0.431 ns
Hold slack, top                               +0.083 ns         +0.083 ns
Setup and hold slack, partition               +0.107, +0.097    the same
Flat timing, setup and hold                   +0.190, +0.100    +0.190, +0.095
Block power at 160 MHz (goal 90.0 mW)         87.30 mW          87.17 mW
Top's own clock network (limit 3.5 mW)        2.58 mW           2.53 mW
Clock insertion and skew, slow                2.152, 0.272 ns   2.231, 0.281 ns
Static IR drop, VDD / VSS, both levels        0.215% / 0.284%   0.180% / 0.228%
Top cells, synthesized                        21,218            20,998
Top spare distance (limit 200 um)             174 um            188 um
Port budgets, least margin                    0.123 ns          0.080 ns
Top mutants, all / control                    26 of 30, 19/20   27 of 30, 20/20
============================================  ================  ================

The weights stay unity for up to 41,100 cycles after TRACK is entered, and
after every move and fade, before the first engine weights load. A move by
an odd number of samples still puts the slicer on the other sample of each
symbol, as in earlier releases; release 2.1.1 repairs it.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the top's centre channel within the
requirements' 25 um. The function, the RTL, both synthesized netlists and
the whole partition are release 2.0's, and ``REVISION`` still reads
0x2000. The release run is R12 (``runs/``).

What changed
~~~~~~~~~~~~

* The requirements allow plain channels of at most 25 um between the
  partitions. Releases 1.0 to 2.0 had a centre channel of 25.44 um: the
  die (2,601.12 um wide) less two partitions (1,267.68 um each) and two
  20.16 um margins, because the floorplan script and its check took 25 um
  as the least channel. The east column now stands one site further west,
  at 1,312.80 um: the channel is 24.96 um (52 sites of 0.48 um) and the
  east margin 20.64 um. The output buffer's SRAM stack moved with the
  spine's east end, and the channel blockages with the channel.
* The die, the pin shapes and the pin order are release 2.0's. The top was
  laid out again from its unchanged netlist: placement, the drawn trunk and
  H, the clock tree, routing, the ECO rounds, new scan chains (20 in all,
  balanced) and the spares of the unchanged plans, which keep every logic
  cell within reach.
* ``make check-floorplan`` fails on a channel over 25 um and prints the
  channel; ``make check-floorplan-fault`` shows it failing on a copy of the
  placed top with release 2.0's 25.44 um.
* ``make signoff`` compares the partition's synthesized netlist, final DEF
  and GDS, abstract and timing views, and the top's synthesized netlist,
  with release 2.0's checksums (``flow/release-2.0.md5``), and CI compares
  the partition's synthesized netlist.

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

The release run R13 built commit b3f6349 from a clean clone with an
empty build folder. ``make signoff`` built release 1.3's layouts as the
frozen start, found the partition's views and both synthesized netlists
equal to release 2.0's checksums, and gave SIGNOFF PASS for the partition
(31 passed) and the top (33 passed) under the release bars, with
``lock``, ``frozen``, ``record`` and the goals judged; every one of its own
steps passed, and ``make handoff`` wrote its 34 files. The first release
run, R12, failed ``make port-budgets`` by 0.004 ns on one ADC input of an
east partition; the top's routed ECO now holds those wires to the
partition's budget (run record).

============================================  ================  ================
Figure                                        Release 2.0.1     Release 2.0
                                              (R13)             (R11)
============================================  ================  ================
Centre channel                                24.96 um          25.44 um
Setup slack, top, slow corner (goal +0.25)    +0.431 ns         +0.418 ns
Hold slack, top                               +0.083 ns         +0.075 ns
Setup and hold slack, partition               +0.107, +0.097    the same
Flat timing, setup and hold                   +0.190, +0.095    +0.190, +0.101
Block power at 160 MHz (goal 90.0 mW)         87.17 mW          86.96 mW
Top's own clock network (limit 3.5 mW)        2.53 mW           2.52 mW
Latest insertion and skew, ``clk_core``       2.231, 0.281 ns   2.320, 0.332 ns
Insertion to the partition clock pins, slow   0.975 to 1.001    1.067 to 1.090
Partition port budgets, least margin          0.080 ns          0.16 ns
Top's cell area                               431,443 um2       437,105 um2
Farthest logic cell from a spare, top         188 um            174 um
Static IR drop, summed VDD / VSS              0.180 / 0.228 %   0.192 / 0.229 %
Mutants caught, top and partition             27/30, 26/30      27/30, 26/30
============================================  ================  ================

Limitations: those of release 2.0, and the top's ADC inputs are held to
the partition's budget only by the routed ECO, not by placement.

Release 2.0
-----------

Release 2.0 is a 160 MHz grade of the same block: ``clk_core`` at 6.25 ns,
laid out again from RTL in release 1.3's outline, pin shapes and pin
order, so that it takes release 1.3's place in the chip and still runs at
137 MHz. The function counted in core cycles is unchanged. ``make signoff``
builds it from RTL at both levels, and builds release 1.3's layouts from
commit 1e723f0 as the start of each level's frozen check. The release run
is R11 (``runs/``), which replaces R10.

What changed
~~~~~~~~~~~~

* ``clk_core`` is 6.25 ns at both levels, and every ``set_max_delay`` of
  the top, the reset ports' included, is 6.25 ns. The top's scan ports of
  chains 0 to 17 take half the new period.
* No register stage was added. The carrier loop keeps its 13 registers,
  and its paths, the weight products and the gate enables are met by the
  layout's repair at 6.25 ns.
* The partition's SRAM enables and addresses come from registers beside
  the pins, loaded one cycle ahead, with a copy of the write address for
  the pins. Each partition SRAM is clocked about 0.2 ns ahead of its
  earliest read register.
* The partition's port budgets were derived again from flat timing
  (specification, Partition boundary budgets): ``rst_n`` 3.4 ns, the held
  and decision inputs 3.1 ns, ``stat`` 4.7 ns, ``wsample`` 1.9 ns, the ADC
  and scan ports 4.4 ns, with a minimum of -0.1 ns for the ADC and scan
  inputs.
* Synthesis maps ``clk_core`` at 7.30 ns, so that the area stays in the
  floorplan's band, and the layout's repair sizes for 6.25 ns. The
  partition's setup repair rebuilds no cones of logic and clones no gates,
  for its power goal.
* ``REVISION`` reads 0x2000.
* The test case files are written for the core period: ``tests/cases`` at
  6.25 ns for sign-off and ``tests/cases_137`` at 7.30 ns, which differs
  from release 1.3's case files only in the two ``REVISION`` reads. Reset
  pulses last at least 200 ns at either period.
* The 6.25 ns files carry release 2.0's stimulus: ``loops`` takes other
  noise seeds for channels 2 and 3, so that their frequency words reach the
  NCO's limits at 6.25 ns too, and ``bursts`` resets the core a second
  time and restarts the channels with the offsets reversed.
* The chains are stitched again and the spare plans written again from
  2.0's placement (the partition now has 33 groups).

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

In R11 both levels gave SIGNOFF PASS under the release bars, with
``lock``, ``frozen``, ``record`` and the setup and power goals judged, and
every own check passed. The system runs catch 27 of the 30 mutants drawn
on release 2.0's RTL (bar 26) and 20 of 20 in control logic, with 98.1% of
the lines and 96.7% of the branches. An earlier release run, R10, built
the same layouts from the 160 MHz case files without release 2.0's
stimulus; its top caught 25 of 30 and stayed open.

At 6.25 ns, setup at the slow corner is +0.107 ns in the partition (goal
+0.10 ns) and +0.418 ns at the top (goal +0.25 ns), hold +0.097 and
+0.075 ns, and flat timing +0.190 ns of setup and +0.101 ns of hold. Over
the same cycles at 160 MHz the block draws 86.96 mW (goal 90.0 mW) and
the partition 19.19 mW (goal 19.3 mW), the top's own clock network
2.52 mW (3.5 mW); release 1.3 drew 72.85, 16.05 and 2.22 mW at 137 MHz.
The clock tree's latest insertion is 2.320 ns and its skew 0.332 ns at the
slow corner, and each partition SRAM is clocked 0.178 to 0.187 ns ahead of
its earliest read register. The farthest logic cell lies 174 um from a
spare of each type (bound 200 um). The partition's mutant draw catches 26
of 30 and 17 of 20; its two new control survivors change only the SRAM
read enables, which ``make align-mutants`` catches.

Limitations: the partition's setup margin
of 0.007 ns over its goal; the register file's read path has +0.630 ns, so
a metal-only change there must use the nearest spares; the top's SRAMs are
not clocked early and the partition's write data is not registered at the
SRAM pins; the 160 MHz case files differ from release 1.3's where port
transfers cross into the core and in release 2.0's stimulus of ``loops``
and ``bursts``, and ``tests/cases_137`` carries the comparison; the items
carried from release 1.3.

Release 1.3
-----------

Release 1.3 is a new base layout of both levels, laid out from RTL with
release 1.2.1's outline, pin shapes and pin order, that does the same work
for less power. ``make signoff`` builds it from RTL at both levels, and
builds release 1.2.1's layouts from commit 80d96e1 as the start of each
level's frozen check. The release run is R9 (``runs/``). An earlier
release run, R8, signed both levels off without the drawn trunk and with
the top's spare distance over its bound; R9 replaces it.

What changed
~~~~~~~~~~~~

* The clocks of held and idle registers are gated: the partition's weight,
  delay offset, gain and statistics port registers and its loop filter
  while the error is 0, and the top's held partition port registers, its
  registers of the partitions' statistics ports, the correlator's sequencer
  outside a sweep and the acquisition controller while idle (specification,
  Clock gates). The groups were chosen from a ranking of each level's
  registers on its power run (``runs/ranking/``).
* ``REVISION`` reads 0x1300. ``fade_seen`` is ordinary RTL.
* The partition's clock tree is clustered by place alone, and its routed
  ECO repairs in rounds on the extracted wires.
* The top's power check counts the workload's last 16,384 cycles. Release
  1.2.1's counted the whole run; over the window it reads 81.48 mW.
* The spare cells are placed in the base flow after global placement, and
  the chains are stitched again, with a new chain table in the hand-off.
  The partition keeps release 1.2's spare plan. The top's plan covers every
  point of its rows and has 59 groups (708 cells with their ties) against
  51.
* The top's clock trunk is drawn by script: the port's wire down the centre
  channel, a buffer at its mouth and one at the middle of the spine, and an
  H to buffers beside the four partitions' clock pins. The top's own sinks
  hang from the tree builder's tree, which is built from the port and
  delayed at its root to meet the partitions' sinks.
* The SRAM registers are fixed beside their SRAM pins during placement:
  the top's 110, and the partition's 64 read registers. The clock gates'
  groups of up to 64 flops are kept in regions during placement, and every
  gate is put at the centre of its registers before the tree is built.

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

Both levels gave SIGNOFF PASS under the release bars in R9, with ``lock``,
``frozen``, ``record`` and the power goals judged, and every own check
passed. The block draws 72.85 mW (goal 76.0 mW) and the partition 16.05 mW
(goal 16.3 mW) over the same windows in which release 1.2.1 drew 81.48 and
17.10 mW; the top's own clock network draws 2.22 mW (target 3.5 mW,
release 1.2.1 3.38 mW). Setup at the slow corner is +0.300 ns in the
partition (target +0.185 ns) and +0.993 ns at the top (target +0.50 ns),
hold +0.100 and +0.099 ns, and flat timing +0.552 ns of setup and +0.099 ns
of hold. The clock tree's latest insertion is 2.158 ns and its skew
0.204 ns at the slow corner. The partition's 8 clock gates clock 64.6% of
its flops and the top's 51 gates 89.1% of its own. Both mutant draws stand
at 26 of 30 and 19 of 20. The farthest logic cell lies 168 um from a spare
of each type (bound 200 um).

The top's own sinks hang from the tree builder's tree rather than from the
H's arms, and the partition's write address, write data and control
registers, which also feed the read range logic, are not fixed at the SRAM
pins (README, Open points).

Release 1.2.1
-------------

Release 1.2.1 adds a sticky fade flag to ``STATUS`` and steps the metal
revision, made in metal and via alone on release 1.2's routed layouts from
spare cells that release 1.2 placed. ``make signoff`` rebuilds release
1.2's layouts (which rebuild releases 1.1.1 and 1.0), checks their
checksums and applies the metal-only patch. The release run is R7
(``runs/``), which gave SIGNOFF PASS at both levels under the release bars;
R6, on the same layouts, had left the partition open on a frozen table that
it should not have had.

What changed
~~~~~~~~~~~~

* ``STATUS`` bit 14, ``fade_seen``, is set in the cycle after any cycle in
  which bit 13 (fade) is 1 and holds until a write to ``STATUS`` with bit 14
  at 1. A clear that meets a set leaves it set, and ``rst_core_n`` clears
  it. A clear within one engine period (13,700 cycles) of the read that saw
  the flag loses no fade (interface description, Registers).
* ``REVISION`` reads 0x1201.
* At the top, 20 input pins moved onto the nets of six spare gates, one
  spare flop and one opposite revision tie. No cell was added, removed,
  resized or moved, and the TopMetal2 straps are unchanged. The flag's flop
  is on an ungated ``clk_core`` leaf and in scan chain 16, which now holds
  1,423 flops. The partition is release 1.2's, byte for byte.
* The flow's metal-only stage gained a patch writer that holds every net to
  the fanout limit of 8, a stop on a pin that the router can't reach, the
  chain table written from the final netlist and a record of used spares,
  which the spare list, scan description, reset unload and spare distance
  read. Both ECO stages now prove their netlist equal to the resynthesized
  one before sign-off; the proof refutes release 1.2's first read-path
  patch and a metal patch with two pins swapped.
* The system run ``reset_reg`` tests the flag in five scenarios, and the
  partition run ``loops_low`` drives the loop filter's integrator into both
  rails, which brings the partition's coverage to 100% of lines and
  branches. The top's mutant draw on the new RTL catches 26 of 30 and 19 of
  20 (run M4).

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

Both levels pass every check under the release bars in R7. The partition
has no frozen table. Sign-off's ``frozen`` check compares a layout that a
fix or an ECO changed with its start, and refuses a start that is the
final layout itself, which an unchanged partition's always is. Release
1.2.1 leaves the partition exactly as release 1.2 built it, so the project's
byte comparison of its DEF, netlist, GDS and abstract with release 1.2's
(``make partition-unchanged``) shows it unchanged instead. The top keeps
its frozen table against release 1.2's final DEF. The testbenches of both
levels are locked from this release on, and ``signoff/pending`` is empty.
Every own check passed. Timing moved by 1 ps at the top (setup +0.239 ns,
hold +0.049 ns); the paths through the used spares keep at least 3.2 ns of
setup and 0.157 ns of hold. The top's power is 81.75 mW (81.74 mW). The
farthest logic cell from a free spare flop is 175.6 um, since the flag took
group 38's flop rather than group 44's, whose use would have left a cell
200.2 um away. The fade-flag scenario that catches a clear winning over a
set depends on one-cycle timing (README, Open points).

Release 1.2
-----------

Release 1.2 adds the read-only register ``REVISION`` and spare cells in both
levels, made as an ECO on release 1.1.1's routed layouts, and tries the
flow's new metal-only ECO stage on a dry run. ``make signoff`` rebuilds
release 1.1.1's layouts (which rebuild release 1.0's), checks their
checksums and applies this release's stages. The release run is R5 and the
dry run D1 (``runs/``).

What changed
~~~~~~~~~~~~

* ``REVISION`` at 0x0B reads 0x1200: base-layer revision 0x12 in bits 15:8,
  metal revision 0x00 in bits 7:0. Each bit is a tie cell of its own, kept
  through synthesis and placed beside the register port's read logic, with
  the opposite tie cell beside it. The system run ``stalls`` reads the
  register, writes it and reads it again, on the RTL and at gate level.
* Spare cells: 32 groups in the partition (384 cells, so in every copy) and
  51 in the top's spine (612 cells), each of two ``sg13g2_inv_2``, one
  each of ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``a22oi``, ``xnor2``,
  ``mux2`` and the scan flop with asynchronous reset, and a low and a high
  tie cell. Every logic cell lies within 182 um of a spare of each type.
  The hand-off adds a spare list for each level, and the integration notes
  explain how a metal-only change uses them.
* No cell of release 1.1.1 moved. The partition's logic, LEF, pins and
  outline are unchanged; the top's patch rebuilds the register port's read
  path (1,530 cells in, 417 out).
* The flow gained the spare stage and the metal-only ECO stage, and the
  dry run D1 stepped ``REVISION`` to 0x1201 in metal and via alone.
* Both levels' mutant draws were run again on the new RTL: top 26 of 30 and
  19 of 20 (run M2), partition 27 of 30 and 19 of 20 (run M3).

Figures and limitations
~~~~~~~~~~~~~~~~~~~~~~~

Both levels are ``SIGNOFF PASS`` under the release bars in R5, and every
own check passed. The README's table gives every figure against its
target. What moved: the top's sign-off setup slack is +0.240 ns (release
1.1.1: +1.003 ns), on the rebuilt read path from the correlator into the
register port's read data; the partition's is +0.185 ns (+0.197 ns), since
the router redrew 222 nets beside the spares' tie wiring; the top's power
is 81.74 mW (81.69 mW). Clock insertion (2.192 ns slow), skew (0.269 ns)
and the hold buffers are release 1.1.1's tree. The metal-only stage has
been tried on one rewire only (D1), and the flow's random-vector check of a
patch is no proof: it passed a patch that sign-off's equivalence check
refuted (design review case 35).

Release 1.1.1
-------------

Release 1.1.1 gives the channel partition a testbench at its own ports, so
that both levels are ``SIGNOFF PASS`` again on release 1.1's layouts.
Neither the RTL nor the flow changed: ``make signoff`` rebuilds release
1.0's start, applies the same two ECO patches and gives the same layouts,
checksum for checksum. The release run is R4 (``runs/``).

What changed
~~~~~~~~~~~~

* The partition's design file runs the new partition testbench
  (tb/mrc_channel_tb.sv) instead of the system testbench. It has twelve
  runs, each one channel of a system run replayed at the partition's ports
  with resets and clock stops of its own, and compares ``wsample``,
  ``wsample_valid`` and ``stat`` in every cycle, valid or not, with the
  reference model (doc/verification.rst, Partition testbench). The
  specification now states that ``wsample`` is 0 while ``wsample_valid``
  is 0.
* The partition's mutant draws catch 27 of 30 (bar 26) and 19 of 20 (bar
  14), against 25 and 16 with the system testbench. The run ``reset_test``
  catches the lost resets of ``wsample`` and ``product_valid`` that the
  top's reset synchronizer hides. The three overall survivors and the one
  control survivor change no output (doc/verification.rst, Mutants), and
  ``signoff/pending`` is empty.
* The partition's coverage, gate simulation and power come from this bench
  alone. Its power is 17.09 mW against 17.07 mW, because the workload run
  replays channel 1 of the system workload, whose activity is close to
  channel 0's. The top counts each copy at that figure, so its power is
  81.69 mW against 81.62 mW. The partition's static drop is 0.049% per rail
  against 0.050%, from the new activity's spread of current. Every other
  figure of release 1.1's table stands.
* CI runs the partition's function checks (``make function-channel``) and a
  bad-input check of the new testbench (``make bench-channel-fault``).

Release 1.1
-----------

Release 1.1 changes the carrier loop's gains, as a functional ECO on the
signed-off layouts of release 1.0. ``make signoff`` rebuilds release 1.0's
layouts from commit eefdd87, checks them against the release run's
checksums, applies the patch of each level, and runs sign-off on both
levels. Neither level is ``SIGNOFF PASS`` under the release bars: the
partition's overall mutant draw misses its bar by one (Known limitations),
and the top's level check reads that verdict. The release run is R3
(``runs/``); every figure below comes from it.

What changed
~~~~~~~~~~~~

* ``LOOP_KP`` and ``LOOP_KI`` reset to 0x4000 and 0x01D1, a loop damping of
  0.70 at a natural frequency of 0.0199 rad per symbol (216 kHz), with
  54 degrees of phase margin. Release 1.0's pair gave a damping of 0.06.
* The loop filter adds its proportional product times 4, so that
  ``LOOP_KP`` reaches the widest loop that the 13-cycle latency holds (388
  kHz at a damping of 0.7 with 45 degrees of phase margin) at 45% of its
  range. A ``LOOP_KP`` code gives 4 times release 1.0's gain, so software
  must write a quarter of its old code. ``LOOP_KI`` keeps its scale.
* Partition: 32 flops of the loop filter's sum get new logic; sign-off
  counts 487 cells added and 263 removed, none moved or resized, and 967
  nets routed again. Its abstract is byte for byte release 1.0's, and its
  timing models change.
* Top: 18 flops get new logic (the six gain flops whose reset value
  changed, the six port registers behind them and six bits of the read
  data); sign-off counts 267 cells added and 89 removed, none moved or
  resized, and 781 nets routed again. Its abstract and pins are unchanged,
  and its GDS holds the new partition.
* The testbench has two new runs, ``steps`` (the loop's response to a phase
  and a frequency step from the reset gains, against bounds in the
  specification) and ``threshold`` (a correlator sweep in which lag 8's
  metric decides the result). ``make signoff`` adds a test-mode reset-state
  unload through every scan chain.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ===================  ===============================  ==========
Target                                       Limit                Release 1.1                      Source
===========================================  ===================  ===============================  ==========
Sign-off, both levels                        SIGNOFF PASS         FAIL, FAIL (``--release``)       R3
Setup slack, slow corner, 5% OCV             >= 0                 +0.197 ns / +1.003 ns            R3
Hold slack, slow and fast corners            >= 0                 +0.098 ns / +0.049 ns            R3
Flat timing, ``func`` and ``shift``          >= 0                 setup +0.104 ns, hold +0.078 ns  R3
Insertion delay to every sink, slow          <= 5.1 ns            2.188 ns                         R3
Insertion to the partition clock pins, slow  <= 5.1 ns            1.053 to 1.103 ns                R3
Skew over all sinks, slow / fast             <= 0.7 ns            0.272 / 0.122 ns                 R3
Hold buffers, share of cell area             < 8%                 0.27% / 0.62%                    R3
Static IR drop per rail                      3% (2.0 + 1.0)       0.261% VDD, 0.208% VSS           R3
Carrier loop latency                         <= 14 cycles         13 cycles                        model, RTL
Loop response from the reset gains           specification        overshoot 25.6%, 220 symbols     R3 bench
Throughput                                   2 cycles per symbol  2.000                            R3 bench
Die area                                     820,000 / 4,690,000  819,403 / 4,680,143 um2          R3
Cells, synthesized                           34,000 / 26,000      12,946 / 20,787                  R3
Placed cells, 4 x partition + top            about 81,000         88,312                           R3
DRC and LVS                                  clean                clean                            R3
Coverage, lines and branches                 90%                  98.7 / 97.3%, 98.1 / 96.8%       R3
Mutants caught, all / control                85% / 70%            83.3 / 80%, 86.7 / 95%           R3
Frozen: cells added / removed / moved        start cells kept     487 / 263 / 0, 267 / 89 / 0      R3
===========================================  ===================  ===============================  ==========

Where a cell holds two figures they are the partition's and the top's. The
partition misses the overall mutant bar by one, which ``signoff/pending``
lists with its reason but the release bars still fail, and the top's
``levels`` check fails on the partition's verdict. Every other check of both
levels passes (31 and 32 checks).

What was run
~~~~~~~~~~~~

The release run R3 ran ``make signoff THREADS=8`` and then ``make
handoff`` in a fresh clone of commit aaad350 standing beside the
working checkout, with an empty build folder. It rebuilt release 1.0's
layouts, matched their checksums, applied both patches, ran ``signoff run
--release`` on each level (the lock check judged), and then the flat
timing, the clock report, the IR sum, the scan shift and the test-mode
reset unload through all 20 chains, the exception report, the hand-off
views with their own check, and each own check on a bad input.
``.ci/run`` ran separately from another clean clone with an empty HOME.

Not run: a dynamic IR analysis, electromigration checks, a timing run of
the Liberty models against the flat netlists, and an ATPG pattern count.

Known limitations
~~~~~~~~~~~~~~~~~

* The partition's overall mutant draw catches 25 of 30 against a bar of
  26. ``signoff/pending`` lists it, but the release bars fail it, and the
  top's level check fails on the partition's verdict. Survivor 32 changes no output (``make
  mutant-equivalence``), but sign-off's proof of it stops undecided; the
  other four remove resets that no port shows, which the test-mode reset
  unload catches at gate level.
* The other limitations of release 1.0 below stand, except the loop gains,
  which release 1.1 changes, and the missing test-mode run for the top's two
  reset survivors, which it adds (it catches them at gate level, which the
  RTL draw does not count).

Release 1.0
-----------

Release 1.0 is the four-aperture maximal-ratio combiner as one hard block
for the receiver chip: ``mrc_top`` in IHP SG13G2, 2,601.12 x 1,799.28 um,
with four instances of the channel partition ``mrc_channel`` and ten SRAMs,
at 137 MHz. It is built by ``make signoff`` and ``make handoff`` from a
clean checkout of its commit eefdd87, and both
levels give ``SIGNOFF PASS`` under the release bars of ``signoff``, where
nothing may be open. The release run is R2 (``runs/``); every figure below
comes from it.

Contents
~~~~~~~~

* RTL of both levels (``rtl/``), the reference model (``model/``), the
  self-checking testbench with its ten runs (``tb/``, ``tests/cases/``).
* Constraints of both levels in ``func``, ``shift`` and the flow's own mode.
* Synthesis, scan, floorplan, power grid, placement, clock tree, routing,
  ECO and view scripts (``flow/``, ``tools/``), and the sign-off
  configurations with their locked limits (``signoff/``).
* Hand-off views from ``make handoff``: GDS of the top with the partitions
  merged and of the partition, LEF abstracts, Liberty models of ``func``
  and ``shift`` at the slow, typical and fast corners, netlists, SPEF per
  corner, the SDC of each mode, and the scan description.
* Documents: specification, interface, verification, design review,
  integration notes and these notes.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ===================  ===============================  ==========
Target                                       Limit                Release 1.0                      Source
===========================================  ===================  ===============================  ==========
Sign-off, both levels                        SIGNOFF PASS         PASS, PASS (``--release``)       R2
Setup slack, slow corner, 5% OCV             >= 0                 +0.300 ns / +1.222 ns            R2
Hold slack, slow and fast corners            >= 0                 +0.098 ns / +0.048 ns            R2
Flat timing, ``func`` and ``shift``          >= 0                 setup +0.337 ns, hold +0.078 ns  R2
Insertion delay to every sink, slow          <= 5.1 ns            2.187 ns                         R2
Insertion to the partition clock pins, slow  <= 5.1 ns            1.052 to 1.102 ns                R2
Insertion to the 20 SRAM clock pins, slow    <= 5.1 ns            1.014 to 1.969 ns                R2
Skew over all sinks, slow / fast             <= 0.7 ns            0.273 / 0.122 ns                 R2
Hold buffers, share of cell area             < 8%                 0.27% / 0.62%                    R2
Static IR drop per rail                      3% (2.0 + 1.0)       0.262% VDD, 0.208% VSS           R2
Carrier loop latency                         <= 14 cycles         13 cycles                        model, RTL
Throughput                                   2 cycles per symbol  2.000                            R2 bench
Die area                                     820,000 / 4,690,000  819,403 / 4,680,143 um2          R2
Cells, synthesized                           34,000 / 26,000      12,941 / 20,721                  R2
Placed cells, 4 x partition + top            about 81,000         87,238                           R2
DRC and LVS                                  clean                clean                            R2
Coverage, lines and branches                 90%                  98.7 / 97.3%, 98.1 / 96.8%       R2
Mutants caught, all / control                85% / 70%            86.7 / 80%, 86.7 / 95%           R2
===========================================  ===================  ===============================  ==========

Where a cell holds two figures they are the partition's and the top's. The
flat timing holds both levels, the partition linked four times, each at
the SPEF of its corner.

What was run
~~~~~~~~~~~~

The release run R2 built both levels from an empty build folder, ran
``signoff run --release`` on each, then the flat timing, the clock report,
the IR sum, the scan shift through all 20 chains, the exception report,
the hand-off views with their own check, and each own check on a bad input.
``.ci/run`` ran separately from another clean clone with an empty HOME.

Not run: a dynamic IR analysis, electromigration checks, a timing run of
the Liberty models against the flat netlists, and an ATPG pattern count.
The decks' extra rules of the kit are not run at a release of this size,
as sign-off notes.

Known limitations
~~~~~~~~~~~~~~~~~

* The reset values of ``LOOP_KP`` and ``LOOP_KI`` give a carrier loop
  damping of about 0.06. The loop rings, and its phase jitter sets the noise
  estimate of channels above about 17 dB. The specification gives a pair
  for a damping of 0.7, which software should write before acquisition.
* Four mutants of the overall draw survive at each level, and one of the
  top's control draw. The partition's remove the reset of registers that no
  port can show. Of the top's, three change no port in functional mode
  (sign-off's proof does not finish on the whole top, so it lists them), and
  two, the removed resets of ``operand_b`` and ``power`` in the weight
  engine, would need a test-mode run (verification page, Mutants).
* The IR figure is static, with ideal supplies at both ends of every
  TopMetal2 strap of the top; the chip's ring must meet that model
  (integration notes, Supply).
* The top's Liberty models drop the timing exceptions that end at a clock
  (the crossing bounds), so they time those crossings tighter than the
  block's own constraints do.
* The written SDCs take their port budgets from the mean clock arrival at
  internal registers (``-reference_pin``), so they are meant for timing
  with the block's netlist or its models, as the integration notes say.
* The SRAM-facing registers are not placed next to the SRAM pins; both
  levels meet timing without it.
* The top's clock H is the tree builder's, not a hand-placed trunk.
