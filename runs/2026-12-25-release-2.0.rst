Release 2.0: the 160 MHz grade
==============================

Release 2.0 closes the block with ``clk_core`` at 6.25 ns, laid out again
from RTL in release 1.3's outline, pin shapes and pin order. No register
stage was added. The RTL changed in the alignment buffer, whose SRAM inputs
now come from registers loaded a cycle ahead, and in ``REVISION``
(0x2000). These runs took 1.3's RTL through a trial at 6.25 ns, then the
new budgets, the early SRAM clocks, the new RTL and the power and timing
closure; S26 renewed the sign-off record and R10 is the release run.

Trial at 6.25 ns
----------------

P37 synthesized and laid out release 1.3's RTL at both levels with the
constraints at 6.25 ns and release 1.3's 4.4 ns partition budgets. The
layout's repair at the faster clock closed most of the paths that the plan
expected to miss; what failed were the paths from the partition's ports,
whose 4.4 ns outside left too little inside. ``make path-classes`` on P37's
routed levels, slow corner, ``func``:

=========================  ==========  ======  =====================================================================
Class (partition)          Worst, ns   Fail    Worst path
=========================  ==========  ======  =====================================================================
reset recovery             -0.163      105     ``rst_n`` to ``u_align_buffer.staging2[0]`` (RESET_B)
ports to clock gates       -0.128      2       ``loop_kp[0]`` to ``u_loop_filter.u_gain_gate``
reset to clock gates       -0.054      3       ``rst_n`` to ``u_accumulators.u_block_gate``
SRAM reads                 +0.045      0       ``u_bank1`` ``B_DOUT[31]`` to ``read_word1[31]``
ports to registers         +0.143      0       ``adc_i[1]`` to ``u_input_register.sample[8]``
table from the NCO         +0.398      0       ``u_nco.phase[30]`` to ``u_sincos_table.cosine[10]``
loop filter                +0.555      0       ``u_phase_detector.error[2]`` to ``u_loop_filter.proportional[16]``
weight products            +0.622      0       ``u_weight_multiply.weight_q[7]`` to ``i_by_q[22]``
SRAM inputs                +0.842      0       ``write_index[0]`` to ``u_bank0`` ``B_MEN``
=========================  ==========  ======  =====================================================================

At the top every class held at least +0.52 ns (the ADC inputs to the east
partitions), the combiner +0.64 ns and the gate enables +0.72 ns; the
flow's own figure of -0.27 ns was ``scan_en`` to the decoder side in the
flow's mode, which no sign-off mode times. Flat timing gave +0.045 ns, on
the partitions' SRAM reads, and +1.17 ns on the reset recovery that the
partition's budget had failed. So the plan's table, 1.3's slacks less
1.05 ns, overstated the misses: a layout repaired at 6.25 ns closes the
carrier loop, the weight products and the gate enables within their
stages, and the budgets and the SRAM reads were what had to change.

Fixes and results
-----------------

=============================  ===========  =====================================================  ===========
Class                          P37          Fix                                                    R10
=============================  ===========  =====================================================  ===========
Partition reset recovery       -0.163 ns    budget from flat timing, 3.4 ns in place of 4.4 ns     +0.267 ns
Partition reset to gates       -0.054 ns    the same budget                                        +0.383 ns
Partition ports to gates       -0.128 ns    held inputs 3.1 ns in place of 4.4 ns                  +0.215 ns
Partition SRAM reads           +0.045 ns    SRAM clocked 0.2 ns ahead of its earliest reader       +0.256 ns
Partition SRAM inputs          +0.842 ns    registers at the pins, loaded a cycle ahead            over +2 ns
Partition NCO to table         +0.398 ns    none: repair at 6.25 ns                                +0.303 ns
Partition loop filter          +0.555 ns    none                                                   +0.190 ns
Partition weight products      +0.622 ns    none                                                   +0.234 ns
Top combiner                   +0.639 ns    none                                                   +0.563 ns
Top gate enables               +0.717 ns    none                                                   +0.777 ns
Top ADC inputs                 +0.520 ns    none                                                   +0.424 ns
Flat, ``func``, slow           +0.045 ns    all of the above                                       +0.190 ns
=============================  ===========  =====================================================  ===========

Budgets
~~~~~~~

``scripts/port_budgets.tcl`` links both final netlists with their
parasitics and measures, for every partition port, the latest arrival at
the inside loads (or the time an output's path needs beyond its driver)
against the mean clock arrival at that partition's registers, at the slow
corner, and the earliest at the fast corner. P37 gave ``rst_n`` 3.08 ns,
the held and decision inputs at most 2.79 ns, ``stat`` 3.65 ns,
``wsample`` 1.54 ns, the ADC inputs 4.31 ns and the scan ports 3.97 ns.
The budgets are those plus 0.3 ns, rounded up to 0.1 ns; the ADC and scan
ports keep 4.4 ns. On P45, 2.0's top took 4.32 ns at ``stat``, over its
4.0 ns, and ``stat`` now has 4.7 ns; on P46 ``scan_in`` came 0.001 ns
before the partition's mean clock arrival at the fast corner, so the ADC
and scan inputs take a minimum of -0.1 ns. ``make port-budgets`` checks
both on every layout (R10: the table in ``excerpts/port_budgets.txt``).

SRAM clocks
~~~~~~~~~~~

Each partition SRAM's clock pins hang on a buffer of their own
(``flow/lib/sram_clock.tcl``). A buffer fed from the first net above the
SRAM's leaf brought it 0.23 ns ahead of the mean of its read registers
(P39). With the size chosen as well, and against the earliest read
register, which binds the read path, the choice came to 0.18 to 0.20 ns.
A delay cell in that place (P42) came out 0.25 ns later after routing than
chosen, behind its earliest reader, so only buffers are tried. The
clock report checks the offset of every copy at the slow corner.

Synthesis and area
~~~~~~~~~~~~~~~~~~

Synthesis timed at 6.25 ns grew the partition's cells to a starting
utilization of 0.527, outside the floorplan's band of 0.52 within 0.005
(S24a, stopped). Synthesis now maps ``clk_core`` at 7.30 ns and the
layout's repair sizes for 6.25 ns: 0.525.

Partition power
~~~~~~~~~~~~~~~

The first full sign-off of the partition (S25) read 19.62 mW against the
goal of 19.3 mW: 0.9 mW over release 1.3's 16.05 mW scaled by 160/137,
of which 0.37 mW in repair buffers (``rebuffer`` cells 0.74 mW against
0.43 mW), 0.15 mW in rebuilt cones (``remap`` cells) and 0.2 mW in the 21
flops at the SRAM pins. Power recovery on the slack beyond the margin
(X1, 19.64 mW) and a setup margin of 0.05 ns (X2, 19.71 mW) did not help,
nor did synthesis at 6.25 ns (X3, 19.61 mW, outside the area band).
Repair without rebuilt cones or cloned gates (X5) took 3% less cell area
and 19.19 mW, with +0.107 ns of setup at sign-off; the flow keeps it.

Mutants
~~~~~~~

The partition's draw catches 26 of 30 and 17 of 20. Two control survivors
are new, in the alignment buffer's next-cycle read enables (mutants 93
and 106): they change only the SRAM read enables, which no port sees.
``make align-mutants`` runs the co-simulation against release 1.3's unit on
each and it fails at cycles 374 and 1,216. The top's draw moved with the
RTL and catches 25 of 30 (bar 26) and its control draw passes: survivors 2 and 27 are the weight
engine's ``operand_b`` and ``power`` without their reset, which ``make
reset-unload-mutants`` catches at gate level; survivor 6 sets the
alignment buffer's fill flag at index 895, which shows only in the first
1,024 cycles after a reset with an offset above the write index; survivor
22 inverts a bit of the NCO's negative frequency rail; survivor 30 inverts
the weight engine's no-channel flag. The bench has its twelve runs, so no
run could be added, and in R10 the row stood in ``signoff/pending``.

Two of these were gaps in the 6.25 ns case files. Each mutant was run
alone in sign-off's mutant bench binary (R10's, with ``+signoff_mutant=N``)
against case files written by the model into a scratch folder:

* Mutant 22 (channel 2's negative rail, 0x8000_0002) fails ``loops`` on
  ``tests/cases_137`` at 7.3 ns but passes it at 6.25 ns. Monitoring the
  model showed why: at 6.25 ns the register writes land on other core
  cycles, the walks change, and neither frequency word reaches a limit
  (0 cycles at either, against 9,586 and 9,118 at 7.30 ns). Moving the
  first writes by 0 to 60 cycles gave at most 4,194 cycles at the negative
  limit, and at best 1,691 and 2,777 cycles where both limits were
  reached. Noise seeds for channels 2 and 3
  were then searched in the model (224 for channel 2, then 161 for
  channel 3 with the best four), keeping pairs with over 5,000 cycles at
  each limit, and each pair was judged by copies of the model's channel
  with bit 0, 1 or 2 of either limit inverted. 0x0D00075 and 0x0D02137
  change 810 to 1,256 output words for all six copies, and the mutant
  fails at word 4,096.
* Mutant 6 (channel 3's fill flag at index 895) needs an offset above the
  write index in the first 1,024 cycles after a reset, and only channel 0
  had one. A second core reset at cycle 13,000 of ``bursts``, restarting
  with the offsets reversed (channel 3 at 1,000, written first), makes it
  fail at word 7,168.
* Mutant 30 was tried with a third update in ``weights`` with channel 3
  out of the mask: it passed. The mutant inverts the held value of
  ``no_channel`` in the SELECT cycles that skip an inactive channel, and
  every path into FINISHED writes the flag outright, so the update never
  sees it. That extension was not kept.

The generator takes a stimulus set: ``2.0`` (default) adds both changes,
and ``1.3`` is release 1.3's table, from which ``tests/cases_137`` and the
partition's run files are still written (both unchanged). Only
``bursts`` and ``loops`` changed in ``tests/cases``. The previously caught
mutants of those runs (14, 18, 23, 26, 31 and 108) still fail them. M7 drew
the top's mutants on these files: 27 of 30, 20 of 20, lines 98.1% and
branches 96.7%. It reported only that the pending row no longer failed,
and the row was removed. S27t ran the gate simulation on the new files
(24 of 24 items), and ``make four-state`` passed the longer ``bursts``.

Metal changes
~~~~~~~~~~~~~

Release 1.2's functional patch went to the register file's read path
(``access_rdata``) and release 1.2.1's fade flag to its write decode and
bit 14 of the read multiplexer. In R10 the read path has +0.630 ns and the
write path +1.160 ns of setup at the slow corner. A spare 200 um away
costs up to 0.56 ns, so a metal-only change in 2.0 reaches only paths with
at least 0.6 ns of slack. The register file's paths have that, by 0.03 ns
on the read side, so a patch of release 1.2's kind can still be made in
metal if its spares lie close; one that needs a far spare cannot.

Runs
----

=========  ===============================================  ===========  ===========  ==========
Run        Change                                           Setup,       Partition    Block
                                                            partition    power        power
=========  ===============================================  ===========  ===========  ==========
P37        release 1.3's RTL at 6.25 ns, 4.4 ns budgets     -0.163 ns
P38        budgets from flat timing, SRAM clocks early      +0.188 ns
P39        2.0's RTL: SRAM inputs from registers            +0.038 ns
P47        synthesis at 7.30 ns, ``stat`` 4.7 ns, early     +0.231 ns
           minimum of -0.1 ns
S25, S25t  first full sign-off, ``--record``                +0.248 ns    19.62 mW
X5         repair without rebuilt cones or cloned gates     +0.107 ns    19.19 mW
S26, S26t  ``--record`` on X5's flow                        +0.107 ns    19.19 mW     86.96 mW
R10        release run                                      +0.107 ns    19.19 mW     86.96 mW
R11        release run, release 2.0's stimulus              +0.107 ns    19.19 mW     86.96 mW
=========  ===============================================  ===========  ===========  ==========

R10 ran ``make signoff THREADS=8`` (61 minutes) and ``make handoff`` (34
files) in a clean clone of fa8b0cc with an empty build folder. It built
release 1.3 from 1e723f0 and, through it, 1.2.1, 1.2, 1.1.1 and 1.0, and
every checksum list matched. Its final DEFs and GDSs equal those of S26
and S26t byte for byte. The partition gave SIGNOFF PASS (31 passed), the
top SIGNOFF FAIL with 32 passed and the mutant bar listed open, and every
own check passed.

R11 repeated the release run in a clean clone of 1549350 (58 minutes for
``make signoff THREADS=8``, then ``make handoff`` with 34 files), with
release 2.0's stimulus and an empty ``signoff/pending``. It built release
1.3 and the releases before it with every checksum list matching, gave
SIGNOFF PASS for the partition (31 passed) and for the top (33 passed,
mutants 27 of 30 and 20 of 20), and every one of the 32 steps of ``make
signoff`` passed. Its final DEFs and GDSs equal R10's byte for byte, and
every figure of the record is R10's.

The setup figures of P37 to P47 are OpenSTA's in ``func`` on the routed
level (``make path-classes``), the others sign-off's. Lines from R10's
clock report and power table::

    pass  slow u_channel0/u_bank0 clock ahead of its earliest reader    0.187 ns (planned 0.10 to 0.25)
    pass  slow u_channel0/u_bank1 clock ahead of its earliest reader    0.178 ns (planned 0.10 to 0.25)
    pass  slow clk_core skew                              0.332 ns (at most 0.700)
    pass  mrc_top clock network power, 556 buffers        2.515 mW (at most 3.500)
    mrc_channel  level          44615       43537       16.049    19.187    +3.138       +19.6 %
    mrc_top      level          73013       73616       72.845    86.960    +14.115      +19.4 %

Not done or open
----------------

* In R10 the top's mutant bar (25 of 30 against 26) stood in
  ``signoff/pending``, so the top was open and failed ``--release``.
  R11, with release 2.0's stimulus, closes it. The three survivors left
  change no port in functional mode; sign-off's proof of them does not
  finish.
* The partition's setup is +0.107 ns at sign-off against its goal of
  +0.10 ns; OpenSTA on the flow's parasitics reads +0.082 ns on the same
  path.
* The register ranking was not run again in R10. It was run on release
  2.0's RTL afterwards (4c12b74), once the grouping script handled
  registers whose elements have gates of their own.
* The flow's own setup figure of the top reads -0.43 ns on a ``scan_en``
  path in the flow's mode, which no sign-off mode times.
* P41's flat timing and budgets ran while a second make rebuilt the
  partition, and are not used.
