Kebnekaise-MRC design review
============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and each fault below was shown with a failing
case. A second round on the plan added cases 15 to 19. The specification
(doc/specification.rst) carries every fix. The last column names the
testbench run (doc/verification.rst) or the layout step that covers the
case. Cases 20 to 24 came from reading the signed-off layouts of the RTL
freeze against what a receiving physical-design team expects; the run
records in ``runs/`` give their figures. Cases 25 to 28 came with releases
1.1 and 1.1.1. Cases 29 to 33 are the findings of a review of the release
1.2 plan against the flow and the sign-off command's documentation, and
cases 34 to 38 were found while release 1.2 was laid out; the dry run D1
and the release run R5 cover them. Cases 39 to 44 are the findings R20 to
R25 of a review of the release 1.2.1 plan, and cases 45 to 52 were found
while release 1.2.1 was made; the release run R6 covers them. Case 53
corrects case 43 after R6; the release run R7 covers both. Cases 54 to 58
are the findings R26 to R30 of a review of the release 1.3 plan, and cases
59 to 64 were found while release 1.3 was made. Cases 65 to 69 were found
after the release run R8; case 66 and case 68 replace case 64's fix, and
the release run R9 covers them. Cases 70 to 75 are the findings R31 to R36
of a review of the release 2.0 plan, and cases 76 to 80 were found while
release 2.0 was made; the release run R10 covers them. Case 83 is the finding R40 of a review of the release
2.0.1 and 3.0 plans; the release run R13 covers it. Cases 84 to 88 are the
findings R37, R38, R39, R41 and R42 of that review, which the derivative's
first full pass D1 and its checks cover. Cases 89 to 93 are faults of the
function found at the top's ports and in the RTL after release 2.0.1, and
cases 94 to 96 were found while release 2.1 was made; the release run R16
covers them for both products. Case 97 is a fault of the function found at
the top's ports after release 2.1; the release run R17 covers it for both
products. Case 98 is a fault of the function found at the top's ports after
release 2.1.1; the release run R19 covers it for both products. Case 99 is a
gap of the testbenches found after release 2.1.2; the release run R20
covers it for both products.

Checked and found sound: the 13-register carrier loop and the phase
detector's six-cycle pairing, the accumulator range (20,480 against 32,768),
the weight engine's cycle budget, the SRAM read path, the 4.4 ns boundary
budgets, the 1.7 + 2.8 ns insertion split, SRAM input hold, the IR split, the
north-edge channel and the shift-mode case analysis.

===  ===========================================================  ========  ==============================================================  ==========================
#    Failing case                                                 Severity  Fix                                                             Covered by
===  ===========================================================  ========  ==============================================================  ==========================
1    With abs(d)^2 = 2 the noise estimate P - abs(C)^2 / W is     serious   N = P - abs(C)^2 / (2W), floored at 64 codes; zero weight       ``weights``, ``workload``
     negative above 0 dB, so strong channels get negative                   below the power floor
     weights
2    A 28 dB channel needs a weight of 2,524, which wraps 12      serious   one common scale so that the largest weight has magnitude       ``weights``
     bits                                                                   1.0, saturation at 2,047, binary points fixed (Q2.10)
3    With channel 0 fixed at 512 a channel 548 samples later      serious   search with channel 0 at 512, then 1,023, then 0; re-base all   ``search``
     needs offset -36                                                       offsets in one cycle with the latest channel at 0
4    A carrier offset between channels turns the lag product      serious   search with every loop open and sum magnitudes of 64-sample     ``carrier``
     and cancels a long coherent sum                                        coherent segments
5    Two samples and two flags need 34 bits in a 32-bit word      serious   in-band flag: I = -128 marks an invalid sample, a valid -128    ``bursts``
                                                                            is stored as -127
6    Reads of words not written since reset give X or stale       serious   fill counter marks such reads invalid                           ``bursts``, four-state run
     samples that reach the loop and the decisions
7    P, CI and CQ read in turn can straddle a block end, so N     minor     snapshot at each block end, held while ``stat_sel`` is not 3    ``weights``
     can go negative
8    A lone decoder or core reset leaves the buffer's pointers    serious   each reset synchronized into the other side, either empties     ``stalls``, ``reset_core``
     out of step                                                            the buffer, symbols dropped and counted until both are out
9    A toggle handshake cleared on one side repeats or skips      serious   four-phase level handshake, both sides cleared by either        ``reset_reg``, ``reset_core``
     transfers after a lone reset                                           reset, requests taken only while the core is ready
10   With offset + 3 and a smallest offset of 1 only 1,019        minor     youngest samples from staging registers, so offsets 0 to        ``offsets``
     delays exist                                                           1,023 each give their own delay
11   The spine counted its SRAMs at full density and faced an     serious   spine sized for 48 lags at 52% with its SRAM row centred        top floorplan and global
     east partition's pins with the macros' pinless back                                                                                    route, floorplan check
12   At the estimate the side-by-side SRAM banks do not fit a     serious   side by side only above 1,430 um of long edge, else stacked     partition floorplan,
     1,408 um partition                                                     at the west end with the lower bank in MX                       floorplan check
13   The top's grid had no layer that crosses the spine SRAMs'    minor     Metal5 macro grid over the spine SRAMs                          sign-off grid and macros
     Metal4 supply pins
14   A read side that needs two cycles a word overflows at        minor     prefetching output that streams a word per ``clk_dec`` cycle    ``workload``, ``stalls``
     68.5 Msymbol/s into 100 MHz
15   Nothing chooses which of the two samples of a symbol the     serious   PHASE state: compare channel 0's magnitude on the two parities  ``workload`` (even),
     slicer takes, so half of all delays slice transitions                  over 2,048 cycles and take the stronger                         ``carrier`` (odd)
16   A 16-fractional-bit frequency word limits the loop to        serious   frequency word is the filter output shifted left by 8, with     ``carrier``
     about 4 kHz                                                            saturation
17   After a fade of all four channels the weights can lock at    serious   FADE state: hold loops, unity weights, empty mask; on power's   ``carrier``
     a 90 degree error for ever                                             return repeat CLOSE with the strongest channel alone
18   The snapshot can change between the engine's reads           serious   snapshot taken only while ``stat_sel`` is 3; the engine         ``weights`` (the first update
                                                                            leaves 3 only for its three reads                               meets a block end)
19   A channel faded during the search can never join             serious   TRACK sweeps each missing channel again, and the running        ``search``
                                                                            channels move between based and raised positions
20   The requirements' size is about 81,000 placed cells, and no  minor     count the placed cells of each routed level (sign-off's         sign-off ``placement``,
     placed count was reported; 16 lags were chosen from the                ``placed_cells``); 4 x 15,592 + 24,870 = 87,238, so 16 lags     closure record
     synthesized count                                                      stay, the count nearest 81,000
21   The spine's SRAM row reached past the middle and split the   serious   SRAMs stacked at the east end, pins facing across a 40 um       top floorplan check,
     weight engine around it; global route read -3.97 ns before             channel; multiplier first stage in 8 x 8 byte products; the      spine-stack record
     repair                                                                 functional paths read -0.02 ns at global route before repair
22   The flow repaired on nominal wires, with via resistances a   serious   per-corner capacitance and the LEF's vias in estimates and      per-corner-wires record,
     tenth of the LEF's, behind blanket margins, and the flat               extraction; one SPEF per corner for views, flat timing and      ``flat-timing``
     timing read one SPEF at both corners                                   clock report; margins cut to the measured difference
23   Each level was fed over all its top straps, so the top's     serious   top fed only at the ends of its TopMetal2 straps at the core's  sign-off ``ir``,
     drop could not fail                                                    west and east edges; the feed points are sign-off's power       ``ir-sum``
                                                                            sources, generated from the layout
24   The top's 7 exceptions covered 12,954 of 21,895 endpoints    minor     each exception's endpoints and reason in the constraints and    ``exception-report``
     with no account of which                                               the integration notes, and a report that fails on a same-clock
                                                                            functional path under an exception
25   The reset gains gave a damping of 0.06, and no ``LOOP_KP``   serious   proportional path times 4; reset pair 0x4000 / 0x01D1, damping  ``steps``, ``loop_design.py``,
     code reached the widest loop that the latency holds                    0.70 at 216 kHz; widest loop (388 kHz, 45 degrees) at 45% of    functional ECO record
                                                                            ``LOOP_KP``; made as an ECO on release 1.0's layouts
26   Removed resets survive the mutant draws and need a           minor     test-mode reset unload through every chain, compared with the   ``reset-unload``,
     test-mode run                                                          RTL's reset values; catches all nine reset survivors at gate    ``reset-unload-mutants``
                                                                            level
27   The release run's lock check was not applicable              minor     release run from a clone beside the working checkout            release run R3
28   The partition was tested only through ``mrc_top``, whose     serious   a testbench of the partition at its own ports, every output     partition bench
     reset synchronizer hides lost resets of ``wsample`` and                compared in every cycle with the model, and a test-mode reset   ``reset_test``,
     ``product_valid``; its overall mutant draw missed its bar              with the clock stopped; draws 27 of 30 and 19 of 20             ``reset_async``; R4
29   The scan description stops the hand-off on a scan flop that  serious   spare flops stay off the chains; the loose-flop check and the   ``make handoff``,
     is on no chain, and stitching spares in would rewire start             reset unload skip the listed spare set and still fail on an     ``scan-spares-fault``; R5
     flops' scan inputs and the carried chain table                         unlisted loose flop
30   Spare flops show as clock-tree sinks with a tied clock, an   serious   the spare stage writes each level's frozen table, whose except  sign-off ``frozen`` at both
     except entry that matches nothing fails, and the tables                names exactly the cells that the check reports                  levels; R5
     are written by the ECO stage
31   A layer listed under ``[frozen] layers`` is one whose wires  serious   the dry run keeps ``base_layers`` and lists only TopMetal2,     dry run D1 ``frozen``
     must not change, so listing the metal layers freezes what              the grid's top straps
     a metal-only change alters
32   The release's configuration includes its frozen table,       serious   the dry run has its own configuration, name and out folder,     dry run D1
     which can't be overridden, and a run empties its own                   starting at release 1.2's final layout, with ``equiv``
     out folder                                                             against the netlist synthesized at 0x01
33   The functional ECO stage adds ties, sweeps, fills, repairs   serious   a metal-only stage that takes rewires onto existing nets        ``metal-eco-fault``, D1
     and legalizes, so it changes base layers                               only, runs none of those steps and fails on any instance or
                                                                            fill change
34   Repair removed 9 of the 16 revision tie cells, whose loads   serious   the revision cells and their nets are held from repair in the   top ECO stage, R5
     a neighbouring tie could serve                                         top's ECO, which stops unless it holds all 16
35   Start nets reused where random vectors matched them gave a   serious   the read path's cones are copied whole, reusing no start net    sign-off ``equiv``; R5
     patch that the random comparison passed and sign-off's
     proof refuted (read data bits 0 and 2)
36   Legalized spare flops landed 100 to 180 um from their        minor     each spare goes into the run of fill nearest its seed that is   ``spare-distance``
     group's seed, since no fill gap near it was wide enough                wide enough, widest first
37   An instance and its net of the same name (``rev_alt_K``)     minor     the opposite tie's net is ``rev_alt_K_out``                     sign-off ``frozen``
     stopped sign-off's reading of the final netlist
38   Tie cells instantiated behind an ``ifdef`` for synthesis     minor     each revision bit is a module that synthesis keeps in place     sign-off ``design``
     break the rule that the RTL has no ifdef on a tool
39   The project's scan scripts refuse a stitched spare: the      serious   the metal stage writes the chain table from the final netlist;  scan shift, reset unload,
     chain table keeps the old length, the spare list and the               a committed record pairs each used spare with its term, and a   ``make handoff`` in R6;
     off-chain check still name the used flop, and no RTL                   flop with its RTL register, polarity and reset value; the       ``scan-table-fault``,
     register has its name (R20)                                            spare list, scan description, reset unload and spare distance   ``scan-used-fault``
                                                                            read it
40   A new load on a net at the fanout limit of 8 (a clock        serious   the patch writer reads each target net's load count from        sign-off ``electrical``
     leaf, ``scan_en``, the reset) breaks the electrical check,             release 1.2's final DEF and fails above 7; the flag's clock     in R6;
     and a metal-only stage can't repair (R21)                              takes a leaf with 7 sinks                                       ``metal-patch-fault``
41   The nearest clock leaf is gated, so the flag would miss a    serious   the flag's clock is the ungated ``clk_core`` leaf               ``reset_reg`` at gate
     fade between two accesses (R22)                                        ``clknet_leaf_78_clk_core``                                     level, ``equiv``, the
                                                                                                                                            ECO proof
42   The spare flop's clock pin is CLK, not CK (R23)              minor     the plan names CLK, and the writer refuses a pin that is not    ``metal-patch-fault``
                                                                            an input of the cell
43   The partition's frozen table kept against release 1.1.1's    minor     no frozen table at an unchanged level; the byte comparison of   ``partition-unchanged``;
     start names 32 spares that a release 1.2 start lacks (R24)             DEF, netlist, GDS and abstract with release 1.2's shows the     release run R7
                                                                            partition unchanged
44   A clear written long after the read that saw the flag can    minor     the interface page states the 13,700-cycle window; a clear      ``reset_reg``
     lose a second fade (R25)                                               13,698 cycles after the read, during a second fade, leaves the
                                                                            flag set
45   The spares are held from repair, and the first move stopped  serious   the stage lifts a cell's hold for its move only                 metal stage, R6
     with ODB-0370
46   The first plan left out bit 0 of ``REVISION``, which the     serious   the plan moves bit 0's load onto ``rev_alt_0``; the stage       ECO proof, ``stalls``
     RTL at metal revision 0x01 changes                                     proves the netlist equal to the resynthesized one
47   With group 44's flop used, a logic cell lay 200.2 um from    minor     the flag and its next-state gates are group 38's, next to the   ``spare-distance``
     the nearest spare flop left                                            fade register; only the read mux is group 44's
48   The writer held the spares' tie nets, which lose loads, to   minor     only a net that gains a load is held to the limit               ``metal-patch-fault``
     the fanout limit
49   Without the register records, the equivalence checker        serious   the proof gives the layout's flops the synthesized names        ``functional-eco-proof-fault``
     ended with no answer on the refuted patch                              through both records first
50   Above the first update the channels' power exceeds any       minor     ``reset_reg`` makes the later fades with an empty mask at the   ``reset_reg``
     ``POWER_FLOOR``, so the floor can't make a later fade                  update's captures
51   A clear meets a set only in a fade's last cycle, which the   minor     a clear in the first fade's last cycle, with ``rst_core_n``     ``reset_reg``
     clear of case 44 misses, so a clear that wins passes                   released one cycle late so that a write can land there
52   Bit 13 is 1 while an acquisition searches, so every          minor     the interface page tells you to clear the flag once the         interface page
     acquisition sets the flag                                              acquisition has reached tracking
53   A frozen table at the unchanged partition names a start      minor     the partition's configuration has no frozen table, and          release run R7,
     that is the final layout itself, which sign-off's                      ``partition-unchanged`` runs in ``make layouts`` and            SIGNOFF PASS at both
     ``frozen`` refuses, so the partition stays open and the                ``make signoff``; the pending list is empty                     levels
     top fails ``levels`` (correction to R24)
54   A gate opened on each decision holds the loop filter's       serious   the phase detector's error and alignment line and the loop      both locked testbenches on
     error and products for a second cycle, so both loops take              filter's products and sum are not gated while the loop is       the RTL and both netlists
     each step twice (R26)                                                  closed; the filter's gate is open while the error is nonzero
                                                                            or was in either of the two cycles before
55   A register-driven enable is low through a reset that starts  serious   every enable is ORed with the domain's reset                    sign-off ``gatesim`` from
     low, so a group behind it keeps a random state (R27)                                                                                   random starts at both
                                                                                                                                            levels
56   The partition's power comes from its own testbench's whole   serious   each level is ranked on the run that its power check reads,     sign-off ``goals`` at both
     run, in which the loop is open for about 65,000 of 97,971              the loop filter is gated while its error is 0, and the power    levels; ``make ranking``
     cycles (R28)                                                           targets are goals of each level's configuration
57   An extra bench does not count at a release, so a gate test   serious   the mutant draws are judged by the locked testbenches alone,    sign-off ``mutants`` at
     beside the locked testbenches can't answer a survivor (R29)            in CI and in the release run                                    both levels
58   A new placement restitches every chain, so ``scan_out``      minor     the cycle-for-cycle claim covers ``func``; the same chain       ``make scan-shift``,
     can't match release 1.2.1 in ``shift`` (R30)                           count with balanced lengths and a new chain table in the hand-  ``make handoff``
                                                                            off
59   Release 1.2.1's top power counted the whole workload run,    minor     the top's configuration names the window; release 1.2.1 read    sign-off ``power`` (its
     while the documents named its last 16,384 cycles                       81.48 mW in it against 81.75 mW over the whole run              note gives the window)
60   The top's registers of the partitions' statistics ports      minor     one gate for each channel's 32 flops, open when that            system testbench; ``make
     (128 flops) change at 4 of 16,384 edges but were not among             partition's ``stat`` differs                                    ranking``
     the planned groups
61   The partition's tree builder spent skew on setup and left    minor     the partition's tree is clustered by place alone (363 buffers   sign-off ``goals`` and
     most leaves at 5 to 7 sinks, 0.31 mW over geometric                    against 483)                                                    ``clocks``
     clusters
62   With the geometric tree, one round of the routed ECO left    serious   the ECO repairs in rounds on the extracted wires, up to three   sign-off ``slack``
     two SRAM data inputs 0.12 ns short of hold
63   The automatic pin placer moved 140 of the partition's 158    serious   both floorplans take the die, core and every pin shape from a   sign-off ``frozen``,
     signal pins from release 1.2.1's places                                table written from release 1.2.1's final DEF                    ``make check-outline``
64   The drawn top trunk and the registers fixed at the SRAM      serious   left out of release 1.3: the tree builder builds the top's      runs P23 to P27
     pins took the top's setup to +0.316 ns against its target              tree and the placer places the SRAM registers; both items stay
     of +0.50 ns and the partition's to between +0.185 ns and a             open
     2.8 ns miss, with an SRAM enable over its slew limit
65   R8's spare distance failed at the top: an output-buffer      serious   the top's plan covers every point of its rows, not only the     ``make spare-distance``
     register lay 251 um from a free spare, and a plan renewed              logic, renewed from release 1.3's placement (59 groups)         (R9)
     for the logic alone left repair buffers 292 um away
66   Hung from taps of a drawn trunk, the top's gated branches    serious   the tree builder builds the top's own tree from the port with   ``make clock-report``,
     came out unbalanced: 1.7 ns of skew with one tap, and                  the partitions' pins off the clock; the trunk and H then feed   sign-off ``clocks`` and
     3.0 ns of insertion with 24                                            the pins alone, and the top's tree is delayed at its root       ``slack`` (R9)
67   Trunk buffers inside the centre channel lay 680 um from      minor     the port's wire runs down the channel to a buffer at its mouth  ``make spare-distance``
     every spare group                                                                                                                      (R9)
68   Fixed at the partition's SRAM pins, the write address        serious   the partition fixes only registers that feed nothing but an     sign-off ``slack``,
     registers stretched their paths through the read range                 SRAM, and its read registers (64 of 115)                        ``reports/sram_registers.txt``
     logic to the other bank's enable                                                                                                       (R9)
69   With several corners loaded, a written timing view gets      serious   the partition's views are written one corner per session; R9's  the views' own arcs
     the slow corner's delays, which hides hold misses at the               fast view's arcs stay fast                                      (R9)
     top
70   A stage in the carrier loop at 6.25 ns would make the loop   serious   no register stage anywhere: the loop's paths are met within     locked testbenches with
     14 cycles, fail the testbench's latency assertions and cut             their stages by the layout's repair at 6.25 ns, and the 13      their latency assertions,
     the phase margin of release 1.1's widest gains                         registers stay                                                  ``make bench-137`` (R10)
71   The weight engine's three reads of a channel could come      none      none: the snapshot is held while ``stat_sel`` is 0 to 2, so     ``weights``
     from two windows                                                       the three values come from one window
72   The SRAM read margin assumed 5.6 ns, where the worst arc     minor     each partition SRAM is clocked 0.15 ns ahead of its earliest    sign-off ``slack`` at both
     is 5.72 ns with the late derate                                        read register, and its inputs come from registers at its pins   corners, ``make
                                                                                                                                            clock-report`` (R10)
73   With a goal of +0.10 ns and spares up to 0.56 ns away,       minor     the top's setup goal is +0.25 ns, and the record gives the      sign-off ``goals``, the
     release 1.2's metal change would fail on the top at                    register file's read and write slack and a metal change's       record of R10
     6.25 ns                                                                reach
74   The reset ports kept a 7.30 ns bound against the locked      minor     every ``set_max_delay``, reset ports included, at 6.25 ns       sign-off ``sdc``, CI's
     6.25 ns limit                                                                                                                          early check (R10)
75   A reset stage outside the synchronizer would carry scan      minor     no stage: the partitions' reset release is met by its budget    ``make scan-shift``,
     data in shift and clear the chains                                     (3.4 ns) and its buffer tree                                    ``four-state``, sign-off
                                                                                                                                            ``slack`` removal (R10)
76   The case files written at 7.30 ns fail 11 of 12 runs at      serious   the model's harness and the case generator take the period;     sign-off ``bench``,
     6.25 ns, since register and decoder port transfers cross               tests/cases is written at 6.25 ns, tests/cases_137 at 7.30 ns   ``make bench-137`` (R10)
     into the core and land on other core cycles                            (release 1.3's files but for ``REVISION``)
77   A 28-cycle reset pulse is 175 ns at 6.25 ns, under the       minor     a pulse takes the fewest core cycles that give 200 ns (32 at    the case table's own
     200 ns minimum                                                         6.25 ns, 28 at 7.30 ns)                                         check, sign-off ``bench``
78   At 6.25 ns no register write can land 13,698 cycles after    minor     ``reset_reg`` clears 13,696 cycles after the read at 6.25 ns,   ``reset_reg``, ``make
     a read, as the fade-flag scenario wants                                the nearest gap inside the window; 13,698 at 7.30 ns            bench-137``
79   With release 1.3's 4.4 ns budgets the partition failed its   serious   budgets from flat timing of a trial layout plus 0.3 ns          ``make port-budgets``,
     reset recovery and port-driven gate enables at 6.25 ns                 (specification, Partition boundary budgets)                     ``make flat-timing`` (R10)
     (-0.16 ns), while flat timing had 1.17 ns on the same paths
80   A delay cell as an SRAM's clock buffer came out 0.25 ns      minor     buffers only, chosen against the earliest read register at      ``make clock-report``
     later after routing than chosen, behind its earliest read              the tree (flow/lib/sram_clock.tcl)                              (R10)
     register
81   At 6.25 ns the loops run's walks reach neither NCO limit,    serious   loops takes its own noise seeds at 6.25 ns, and bursts resets   sign-off ``mutants``,
     and only channel 0 reads 1,000 samples back after a reset,             the core again with the offsets reversed (release 2.0's         ``bench``, ``gatesim``
     so the top's draw caught 25 of 30 against 26                           stimulus; tests/cases_137 keeps release 1.3's)                  (M7, R11)
82   The register ranking stopped on the top's port registers,    minor     a register is split into one group per gate, each counting      ``make ranking``
     whose elements have clock gates of their own                           the changes of its own bits                                     (4c12b74)
83   The top's centre channel is 25.44 um, over the               serious   the east column one site further west (24.96 um) in the same    ``make check-floorplan``
     requirements' 25 um: the floorplan script and its check                die and pins; the check fails on a channel over 25 um           and its fault (R13)
     took 25 um as the least channel
84   The base could not sign off from main either way: layouts    serious   the base's configurations stay as released, frozen at 1.3's     ``make base-unchanged``,
     equal to 2.0's would be their own frozen start, which                  DEFs; main's base netlists, DEFs, GDSs and abstract must        CI's ``base-netlist``
     sign-off refuses, and different ones would be a new base               equal the release's byte for byte (flow/release-2.0.md5), and   (R13, D1)
                                                                            a difference is fixed in the shared RTL's parameters
85   At 2,048 offsets a sweep takes 41,024 cycles, so the base's  serious   the derivative's workload runs 151,000 cycles and its last      the generator's window
     power and throughput window would fall in channel 3's first            16,384 are all in TRACK; power is compared window for window    check, the derivative
     sweep with no symbol written                                                                                                           bench's ``FIGURE`` line,
                                                                                                                                            sign-off ``power`` (D1)
86   Two cycles added to the alignment path would let port A      serious   the read is launched one cycle ahead, so every read precedes    ``make align-deep``,
     overwrite a word at the edge after its read began, while               its overwrite by three edges and the delay stays off + 3; an    ``align-deep-formal``,
     the read takes up to 6.9 ns                                            assertion checks that port A never writes the word read at E    the derivative benches'
                                                                            at E or E + 1                                                   ``offsets`` and resets
87   The plan's derivative top die and spine: the output          minor     the SRAMs stay stacked at the east end of the 461 um spine,     ``make
     buffer's SRAMs side by side would end under the H                      and the die follows from the partitions (2,935.68 x 1,965.60    check-floorplan-deep``
                                                                            um at the derivative's own cell area)                           (D1)
88   The derivative's departures from the requirements (two       minor     the specification and the README state both                     specification, section
     512 x 32 banks with 2,048 samples, an 11-bit offset) were                                                                              Deep-alignment
     not stated                                                                                                                             derivative; README
89   A request raised in a core reset hangs, a retry at once      serious   ``rst_core_n`` clears the port's ready flag at once; IDLE and   port reset ``hold``,
     after a cut is never acknowledged or takes the cut                     the cut branches drive the request level and ``reg_ack``        ``retry``, ``read``;
     transfer's ``reg_ack``: the ready flag fell 2 to 3                     themselves                                                      ``make register-port``
     ``clk_reg`` edges after the reset
90   A port reset in the access strobe part-clears the held       serious   the access fields have no reset and load only when the port     sign-off ``crossings``
     address and data, which the register file decodes directly:            takes a request; the crossing waiver says so                    with a true reason; ``make
     a register that the host never addressed is written                                                                                    register-port``
91   ``CORR_THRESHOLD`` at 100 finds a lag without alignment in   serious   reset value 137, derived from the metric's exact null tail      acquisition ``threshold``
     42% of sweeps, so pass 0 keeps channels at wrong delays                (model/threshold_design.py)
92   With a short CLOSE the first weights in TRACK come from a    serious   weights load from the third update decided in TRACK, whose      acquisition
     window of SEARCH and PHASE cycles, and with data of                    window begins after the entry                                   ``first_weights``
     non-zero mean the sum cancels
93   A move towards raised repeats up to 1,023 samples at the     serious   writes suppressed through V0 + shift; no move while no missing  acquisition ``dark``,
     decoder port, and moves repeat every fruitless round while             channel is above the power floor                                ``far``
     the missing aperture is dark
94   The first repair of case 89 deadlocks when the reset falls   serious   a cut goes straight to IDLE when ``reg_req`` is already low     port reset ``retry``,
     in the high half of ``clk_reg``: ABORT waits for a low that                                                                            ``read``
     the host made before ABORT was reached
95   The first repair of case 93 suppressed writes through V0 +   minor     one cycle more, so that the first sample written lies two       acquisition ``far``
     shift - 1, so an odd shift wrote one symbol twice                      samples on, whatever the parity
96   The model kept the stopped acquisition's mask in the         minor     the model clears the mask and loop enables while idle, as the   a stop-and-restart case at
     ``acq_start`` cycle, one symbol more than the RTL after a              RTL does                                                        four restart cycles
     restart
97   A move by an odd number of samples carries every symbol's    serious   the symbol phase toggles in V0 + 1 when the shift is odd; the   symbol phase ``odd``,
     samples to the other cycle parity, while the symbol phase              model does the same                                             ``even``, ``join``
     kept PHASE's value: with the shaped waveform about 42% of
     the symbols after the move are wrong, for good when a
     missing aperture is then found in the raised position
98   A stop performed in the cycle of an odd move's offset load   serious   the register file takes the mask and phase one cycle later,     symbol phase ``stop``
     keeps the shifted offsets with the old symbol phase: the               when the controller's registers hold what the combiner takes
     registers took the mask and phase of the write cycle but               after the write; the top keeps the combiner on them through
     the ports' next offsets, loop enables and weights                      that cycle; the model does the same
99   No run has a found channel that REBASE must drop, so a       minor     the acquisition bench puts the found offsets 1,100 samples      acquisition ``spread``,
     REBASE that keeps every found channel, whatever the                    apart and checks the kept set and the offsets after REBASE;     ``make
     spread, passes every bench of both products                            a CI step requires it to fail with that fault                   acquisition-mutants``
===  ===========================================================  ========  ==============================================================  ==========================
