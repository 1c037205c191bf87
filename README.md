# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold 91,191 placed cells of their own, 2,260
spare cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The partition's routed layout is in
[doc/images/mrc_channel_routed.png](doc/images/mrc_channel_routed.png), and
the top's drawn clock trunk in
[doc/images/mrc_top_clock_trunk.png](doc/images/mrc_top_clock_trunk.png).

## Status

This is release 1.3 (doc/release-notes.rst), a new base layout of both
levels from RTL that does the same work for less power. The clocks of held
and idle registers are gated (5 new clock gates in each partition and 16
at the top, specification, Clock gates), `REVISION` reads 0x1300, and the
outline, pin shapes and pin order are release 1.2.1's, so release 1.3
takes its place in the chip. The function is unchanged: the two locked
testbenches pass on the RTL and both netlists, and the test case files
differ from release 1.2.1's only in the two `REVISION` reads.

Release 1.3 is signed off at both levels, and every own check passes.
The release run R9 built commit ea4288c from a clean clone beside the
working checkout, with an empty build folder. `make signoff` built release
1.2.1's layouts from commit 80d96e1 (which rebuilds 1.2, 1.1.1 and 1.0 in
turn) as the start of each level's frozen check, laid both levels out from
RTL and ran `signoff --release` on both and the project's own checks. Both
levels gave SIGNOFF PASS: the partition with 31 checks passed and the top
with 33 passed. `lock`, `frozen`, `record` and the power goals were
judged and passed at both levels, and every own check passed, the spare
distance included. The top's clock trunk and H to the partitions are drawn
by script, and the SRAM registers and the clock-gate groups are placed by
script at both levels (Open points gives what is left of these). The
first release run of release 1.3, R8 at 5008ba9, had failed the top's
spare distance and left the trunk out. `.ci/run` passed with an empty HOME
from a clean clone of 9d974a2, whose layout scripts R9 uses, in 734 s,
and from a clean clone of 0d82d67, which records R9, in 509 s.
Commits after ea4288c change only documents, records, excerpts and
pictures. `runs/README.rst` lists every run and `runs/excerpts/` holds
the reports' lines; the tools of each step are in `tools/README.rst`.

Release 1.2.1 (code 0fd7fe6, sign-off configuration 80d96e1) is signed off
at both levels by its release run R7, and is still built: `make signoff`
builds it in `build/release-1.2.1/`, and that build makes release 1.2 from
830ad93, which makes release 1.1.1 from 4e5c0e8, which in turn makes
release 1.0 from eefdd87 and applies release 1.1's patches.

| Target | Limit | Partition | Top | Release 1.2.1 (R7) | Source |
|---|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 31 passed | PASS, 33 passed | PASS, PASS | R9 |
| Block power, the top with four partitions | at most 76.0 mW (goal) | | 72.85 mW | 81.48 mW (81.75 mW over the whole run) | sign-off `power`, last 16,384 cycles |
| Partition power | at most 16.3 mW (goal) | 16.05 mW | | 17.10 mW | sign-off `power`, whole partition run |
| Top's own clock network | at most 3.5 mW | | 2.22 mW (605 buffers, 51 gates) | 3.38 mW (4.17 mW over the whole run) | `make clock-report` |
| Core clock, setup slack at the slow corner | partition +0.185 ns, top +0.50 ns | +0.300 ns | +0.993 ns | +0.185 ns, +0.239 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.100 ns | +0.099 ns | +0.098 ns, +0.049 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.552 ns, hold +0.099 ns | | setup +0.092 ns, hold +0.080 ns | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.075% / 0.050% | 0.108% / 0.133%, summed 0.182% / 0.183% | 0.260% / 0.208% summed | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | 13 cycles | reference model, RTL assertions |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | the same | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | 2.000 | testbench workload |
| `REVISION` read | 0x1300 | | 0x1300 | 0x1201 | run `stalls`, sign-off bench and gatesim |
| Outline, pin shapes, pin order | release 1.2.1's | kept | kept | | sign-off `frozen`, `make check-outline` |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | the same | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 13,186 | 20,988 (16 lags) | 12,946, 20,822 | sign-off |
| Placed cells of the design, 4 x partition + top | about 81,000 | 16,380 | 25,671 | 15,816, 26,501 | sign-off's `placed_cells` less the spares, 91,191 in all |
| Spare cells, with their ties; used | 1% to 3% | 384 (2.3%); none | 708 (2.8%) and 16 opposite revision ties; none | 384, 612 and 16; 8 used | spare lists |
| Farthest logic cell from a spare of each type | 200 um (0.56 ns) | 167 um | 168 um | 182 um, 176 um | `make spare-distance` |
| DRC and LVS | clean | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 100% / 100% (partition testbench) | 98.1% / 96.7% | 100% / 100%, 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95% (26 of 30, 19 of 20) | 86.7% / 95% (26 of 30, 19 of 20) | 90% / 95%, 86.7% / 95% | sign-off |

Clock report (R9, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins, at the drawn H's legs | 0.978 to 1.003 ns | 0.397 to 0.406 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.050 to 2.082 ns | 0.428 to 0.863 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels (11,845 sinks) | 2.158 ns | 0.878 ns |
| Skew over all `clk_core` sinks of both levels (planned at 0.5 ns) | 0.204 ns | 0.085 ns |
| Gated against free flops, mean arrival, partition / top | +0.011 / -0.005 ns | +0.007 / +0.007 ns |
| Hold buffers, share of cell area, partition / top | 0.67% / 0.77% | |
| Clock gates; gated share of flops, partition / top | 8, 64.6%; 51, 89.1% | |

Power by group, from sign-off's power reports (`make power-table`, R9
against W1, both over the same windows):

| Group | Partition, 1.2.1 | Partition, 1.3 | Top's own, 1.2.1 | Top's own, 1.3 |
|---|---|---|---|---|
| Registers | 8.12 mW | 7.25 mW | 6.43 mW | 3.09 mW |
| Clock network | 2.53 mW | 2.43 mW | 3.38 mW | 2.22 mW |
| Logic | 3.70 mW | 3.64 mW | 1.75 mW | 1.80 mW |
| SRAMs | 2.74 mW | 2.73 mW | 1.53 mW | 1.53 mW |
| Level | 17.10 mW | 16.05 mW | 13.10 mW | 8.65 mW |

Closed in release 1.3: the clock gates of held and idle registers, chosen
from a ranking of each level's registers on its power run (`make
ranking`, `runs/ranking/`), with every target of power and timing met; a
base layout from RTL that keeps release 1.2.1's outline, pins and pin
order, judged by `frozen` at both levels; the spares placed in the base
flow; the clock report's gates, gated share, gated against free branches
and clock network power; scan shift with every gate's enable held at 0;
the power table against release 1.2.1; the top's power window, which
release 1.2.1's configuration did not name; the top's clock trunk and H to
the partitions' clock pins, drawn by script (`make image-clock-trunk`);
the SRAM registers fixed at their pins and the clock-gate groups kept
together during placement at both levels; and the spare distance at the
top, whose plan now covers every point of its rows.

Closed in release 1.2.1: the sticky fade flag. Release 1.2 closed the
`REVISION` register and the spare cells, release 1.1.1 the partition's own
testbench and its mutant bars, and release 1.1 the loop gains, the step
response check, the test-mode reset unload, the judged lock check and the
cell ceilings.

The RTL of release 1.3 is frozen at commit 37c3a28 (the statistics port
gates, after the gates and `REVISION` 0x1300 of 3de0e5d): the first full
pass of both levels (S18, S19) was clean of function faults, and the RTL
has not changed since. The two testbenches are locked and unchanged.

Open points:

- The drawn trunk feeds the partitions' clock pins alone. The top's own
  sinks hang from the tree builder's tree, built from the port before the
  trunk is drawn and delayed at its root to meet the partitions' sinks,
  not from taps of the H as the plan asks: hung from taps, the 51 gated
  branches came out 1.7 ns apart, or 3.0 ns late with 24 taps, and setup
  missed by up to 1 ns (runs P29 and P30). The tree builder also builds
  the top's tree from the port, not only below the taps.
- In the partition only the 64 read registers are fixed at the SRAM pins.
  Its 51 write address, write data and control registers also feed the
  read range logic, so they are left where placement puts them, 308 to
  423 um from their pins on average; fixed at the pins they cost the
  partition's setup target (runs P23 to P26). The gate groups are kept in
  regions only during placement, and the largest ones (the weight engine's
  datapath gate with 947 flops, the accumulators' history gate with 1,056)
  spread over their logic.
- The partition's mutant draw is at its bar (26 of 30). Its survivors
  include two in the loop filter's new enable logic: the `error != 0`
  term stuck at 1, which only opens the gate more often but which
  sign-off's proof did not decide, and `error_history` without reset,
  which the gate-level reset unload catches.
- Carried from release 1.2.1: the fade-flag scenario that catches a clear
  that wins over a set relies on a clear landing in the last cycle of a
  fade, which the run reaches by releasing `rst_core_n` one cycle late; the
  scenario of a fade seen only through the flag was not shown to catch a
  fault of its own; no mutant of the draws fell in the flag's logic; the
  router redrew 11 untouched nets in release 1.2.1's metal-only change; its
  pin-access stop (DRT-1231) was never taken.
- The IR figure is static, with ideal supplies at the strap ends.
- The top's Liberty models drop the crossing bounds, and the written SDCs
  take their budgets from internal registers (integration notes).

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, pipeline and timing of both levels |
| [doc/interface.rst](doc/interface.rst) | ports, registers and what happens where requests meet |
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, both testbenches and their runs, mutant survivors |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | the integrator's guide: views, pins, supply, clocks, resets, scan, budgets, exceptions, power |
| [doc/release-notes.rst](doc/release-notes.rst) | releases 1.3, 1.2.1, 1.2, 1.1.1, 1.1 and 1.0: changes, figures against every target, limitations |
| [flow/README.rst](flow/README.rst) | layout flow, floorplans and their derivation |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and the step each runs |
| [runs/README.rst](runs/README.rst) | table of layout and sign-off runs, with a record of each run that decided something |

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, the tools listed in `tools/README.rst`, and the
sign-off command `signoff`, which judges every level. Only its verdict
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks with coverage and mutants at both levels, the partition testbench's bad-input check, a four-state run, the partition's flow through placement with its own failure checks, equivalence of the placed netlist with the RTL, early constraint checks of both levels, and the floorplan check |
| `make cases` | runs the reference model and writes both testbenches' case and run files |
| `make bench` | the system testbench on the RTL through `signoff` |
| `make function-channel`, `make bench-channel-fault` | the partition testbench's design, bench, coverage and mutant checks, and its run on a file with one flipped expected bit |
| `make place-mrc_channel`, `make place-mrc_top` | synthesis and layout through placement, spare cells included |
| `make layouts` | both levels from RTL to GDS, with the partition's timing views |
| `make four-state` | one testbench run in the four-state simulator, from X |
| `make images-routed`, `make images-spares`, `make image-clock-trunk` | layout pictures of both routed levels in `doc/images/`, with all spare cells highlighted, or with the top's drawn clock trunk |
| `make frozen-start` | release 1.2.1's layouts from commit 80d96e1 in `build/release-1.2.1/`, checked against `flow/release-1.2.1.md5` |
| `make signoff` | every level from a clean checkout to GDS, `signoff --release` at both levels and the project's own checks |
| `make check-outline` | both floorplans against release 1.2.1's final DEFs: outline, pin shapes and pin order |
| `make reset-unload` | the test-mode reset-state unload through every scan chain of both levels (`reset-unload-mutants` for the reset survivors) |
| `make spare-distance`, `make spare-plans` | the distance from every logic cell to the nearest free spare of each type, and new spare plans from the placed levels |
| `make mutant-equivalence` | the exhaustive check of the partition's equivalent survivor, and its fault |
| `make handoff` | the hand-off views in `build/handoff/`, then `make check-views` checks each against its source |
| `make exception-report` | every timing exception of both levels, failing on a same-clock register path under one |
| `make pin-map`, `make power-sources` | the pin-side picture and the top's supply feed points, from the routed top |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
