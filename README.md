# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold 91,359 placed cells of their own, 2,164
spare cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The partition's routed layout is in
[doc/images/mrc_channel_routed.png](doc/images/mrc_channel_routed.png).

## Status

This is release 1.3 (doc/release-notes.rst), a new base layout of both
levels from RTL that does the same work for less power. The clocks of held
and idle registers are gated (5 new clock gates in each partition and 16
at the top, specification, Clock gates), `REVISION` reads 0x1300, and the
outline, pin shapes and pin order are release 1.2.1's, so release 1.3
takes its place in the chip. The function is unchanged: the two locked
testbenches pass on the RTL and both netlists, and the test case files
differ from release 1.2.1's only in the two `REVISION` reads.

Release 1.3 is signed off at both levels; one own check is open. The
release run R8 built commit 5008ba9 from a clean clone beside the working
checkout, with an empty build folder. `make signoff` built release 1.2.1's
layouts from commit 80d96e1 (which rebuilds 1.2, 1.1.1 and 1.0 in turn) as
the start of each level's frozen check, laid both levels out from RTL and
ran `signoff --release` on both and the project's own checks. Both levels
gave SIGNOFF PASS: the partition with 31 checks passed (`rebuilt`, `levels`
and `faults` not applicable) and the top with 33 passed (`faults` not
applicable). `lock`, `frozen`, `record` and the power goals were judged
and passed at both levels. Every own check passed but the spare distance
at the top, where one output-buffer register lies 251 um from the nearest
free inverter spare and up to 269 um from the other types, against 200 um
(Open points). `.ci/run` passed with an empty HOME from a clean clone of
5008ba9 in 610 s. Commits after 5008ba9 change only documents, records,
excerpts and pictures. `runs/README.rst` lists every run and
`runs/excerpts/` holds the reports' lines; the tools of each step are in
`tools/README.rst`.

Release 1.2.1 (code 0fd7fe6, sign-off configuration 80d96e1) is signed off
at both levels by its release run R7, and is still built: `make signoff`
builds it in `build/release-1.2.1/`, and that build makes release 1.2 from
830ad93, which makes release 1.1.1 from 4e5c0e8, which in turn makes
release 1.0 from eefdd87 and applies release 1.1's patches.

| Target | Limit | Partition | Top | Release 1.2.1 (R7) | Source |
|---|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 31 passed | PASS, 33 passed | PASS, PASS | R8 |
| Block power, the top with four partitions | at most 76.0 mW (goal) | | 73.00 mW | 81.48 mW (81.75 mW over the whole run) | sign-off `power`, last 16,384 cycles |
| Partition power | at most 16.3 mW (goal) | 16.08 mW | | 17.10 mW | sign-off `power`, whole partition run |
| Top's own clock network | at most 3.5 mW | | 2.30 mW (654 buffers, 51 gates) | 3.38 mW (4.17 mW over the whole run) | `make clock-report` |
| Core clock, setup slack at the slow corner | partition +0.185 ns, top +0.50 ns | +0.331 ns | +0.914 ns | +0.185 ns, +0.239 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.099 ns | +0.101 ns | +0.098 ns, +0.049 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.329 ns, hold +0.103 ns | | setup +0.092 ns, hold +0.080 ns | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.044% / 0.049% | 0.102% / 0.101%, summed 0.146% / 0.150% | 0.260% / 0.208% summed | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | 13 cycles | reference model, RTL assertions |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | the same | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | 2.000 | testbench workload |
| `REVISION` read | 0x1300 | | 0x1300 | 0x1201 | run `stalls`, sign-off bench and gatesim |
| Outline, pin shapes, pin order | release 1.2.1's | kept | kept | | sign-off `frozen`, `make check-outline` |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | the same | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 13,186 | 20,988 (16 lags) | 12,946, 20,822 | sign-off |
| Placed cells of the design, 4 x partition + top | about 81,000 | 16,423 | 25,667 | 15,816, 26,501 | sign-off's `placed_cells` less the spares, 91,359 in all |
| Spare cells, with their ties; used | 1% to 3% | 384 (2.3%); none | 612 (2.4%) and 16 opposite revision ties; none | 384, 612 and 16; 8 used | spare lists |
| Farthest logic cell from a spare of each type | 200 um (0.56 ns) | 165 um | 269 um (miss, Open points) | 182 um, 176 um | `make spare-distance` |
| DRC and LVS | clean | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 100% / 100% (partition testbench) | 98.1% / 96.7% | 100% / 100%, 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 86.7% / 95% (26 of 30, 19 of 20) | 86.7% / 95% (26 of 30, 19 of 20) | 90% / 95%, 86.7% / 95% | sign-off |

Clock report (R8, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.009 to 1.076 ns | 0.416 to 0.429 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.048 to 2.248 ns | 0.433 to 0.915 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels (11,845 sinks) | 2.285 ns | 0.924 ns |
| Skew over all `clk_core` sinks of both levels (planned at 0.5 ns) | 0.260 ns | 0.112 ns |
| Gated against free flops, mean arrival, partition / top | +0.007 / +0.020 ns | +0.012 / +0.011 ns |
| Hold buffers, share of cell area, partition / top | 0.61% / 0.52% | |
| Clock gates; gated share of flops, partition / top | 8, 64.6%; 51, 89.1% | |

Power by group, from sign-off's power reports (`make power-table`, R8
against W1, both over the same windows):

| Group | Partition, 1.2.1 | Partition, 1.3 | Top's own, 1.2.1 | Top's own, 1.3 |
|---|---|---|---|---|
| Registers | 8.12 mW | 7.20 mW | 6.43 mW | 3.11 mW |
| Clock network | 2.53 mW | 2.45 mW | 3.38 mW | 2.30 mW |
| Logic | 3.70 mW | 3.69 mW | 1.75 mW | 1.74 mW |
| SRAMs | 2.74 mW | 2.74 mW | 1.53 mW | 1.53 mW |
| Level | 17.10 mW | 16.08 mW | 13.10 mW | 8.69 mW |

Closed in release 1.3: the clock gates of held and idle registers, chosen
from a ranking of each level's registers on its power run (`make
ranking`, `runs/ranking/`), with every target of power and timing met; a
base layout from RTL that keeps release 1.2.1's outline, pins and pin
order, judged by `frozen` at both levels; the spares placed in the base
flow; the clock report's gates, gated share, gated against free branches
and clock network power; scan shift with every gate's enable held at 0;
the power table against release 1.2.1; and the top's power window, which
release 1.2.1's configuration did not name.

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

- The top's clock tree is the tree builder's, not the trunk and H drawn
  by script that the plan asks for; the SRAMs' address, data and read
  registers are not placed next to the SRAM pins; and the clock gates'
  groups are not kept together in regions. They were made and tried (runs
  P23 to P27, scripts in 89b7da6) and cost the targets: the top's setup
  fell to +0.316 ns against +0.50 ns with 0.68 mW more, and the
  partition's setup went from +0.331 ns to between +0.185 ns and a
  2.8 ns miss, with an SRAM enable over its slew limit.
- Spare distance at the top (`make spare-distance`, own check, failed in
  R8): `u_output_buffer.dec_data[20]` lies 251 to 269 um from the nearest
  free spare of each type, against 200 um. The spare plans are release
  1.1.1's; a plan written from release 1.3's placement moved the misses
  to cells that repair adds after placement (283 to 292 um), and in the
  partition cost 2.8 ns of setup.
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
| `make images-routed`, `make images-spares` | layout pictures of both routed levels in `doc/images/`, or with all spare cells highlighted |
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
