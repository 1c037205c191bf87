# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2. It takes one
8-bit I/Q sample per telescope per core cycle, aligns the four channels in
time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock
buffer. It is closed with the core clock at 6.25 ns (160 MHz) and behaves
the same in every core cycle at any period up to 7.30 ns (137 MHz). It is
built as two levels: the channel partition `mrc_channel`, hardened once and
placed four times, and the top `mrc_top` with the shared logic in a central
spine: 94,094 placed logic cells (4 x 16,826 in the partitions and 26,790
in the top), 2,308 spare cells and 10 SRAMs (release run R20).

The repository holds two products from one RTL and one flow: the base
(`mrc_channel`, `mrc_top`), whose alignment buffer holds 1,024 samples
(6.40 us at 160 MHz), and the deep-alignment derivative (`mrc_channel_deep`,
`mrc_top_deep`), which holds 2,048 (12.80 us) in two 512 x 32 SRAMs per
partition. The derivative departs from the requirements by design in two
places, its banks and its 11-bit delay offset (doc/specification.rst,
Deep-alignment derivative).

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The derivative's routed levels are in
[doc/images/mrc_top_deep_routed.png](doc/images/mrc_top_deep_routed.png) and
[doc/images/mrc_channel_deep_routed.png](doc/images/mrc_channel_deep_routed.png).

## Base: targets

The base is release 2.1.2 (doc/release-notes.rst): release 2.1's repairs
of the register port and the acquisition, the symbol phase kept on the
right sample of each symbol across a move by an odd number of samples
(2.1.1), and an acquisition stop that leaves offsets and symbol phase that
belong together (2.1.2). `REVISION` reads 0x2100, as in release 2.1. The
figures are from the release run R20, which built commit df8a671 from a
clean clone with an empty build folder: `make signoff` gave SIGNOFF PASS at
both levels under `--release` and passed every one of its own checks, and
`make handoff` wrote the hand-off views. The partition is release 2.0's,
byte for byte; the top was synthesized and laid out again in release 2.0's
die, pins and supply straps. The release run R19, of commit 17ebb14 with
the same RTL and flow and without the acquisition bench's `spread` run,
gave the same figures. Later commits change only documents and run
records. No ECO script or metal-change patch is left over: the repair is a
new layout of the top, whose routed ECO stage, part of every layout, now
holds every partition input to its port budget.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 31 passed | PASS, 33 passed | sign-off |
| `clk_core`, every `set_max_delay` | 6.25 ns (locked) | 6.25 ns | 6.25 ns | sign-off `sdc` |
| Setup slack, slow corner, 5% OCV | +0.10 ns / +0.25 ns (goals) | +0.107 ns | +0.601 ns | sign-off |
| Hold slack, slow and fast corners | >= 0 | +0.097 ns | +0.086 ns | sign-off |
| Flat timing, `func` and `shift`, slow and fast | >= 0 | setup +0.190 ns, hold +0.101 ns | | `make flat-timing` |
| Partition port budgets | each port within budget and minimum | pass, least margin 0.139 ns (`wsample`) | | `make port-budgets` |
| Block power at 160 MHz, four partitions included | at most 90.0 mW (goal) | | 87.14 mW | sign-off `power`, last 16,384 cycles |
| Partition power at 160 MHz | at most 19.3 mW (goal) | 19.10 mW | | sign-off `power` |
| Top's own clock network | at most 3.5 mW | | 2.55 mW | `make clock-report` |
| Clock insertion, every flop and SRAM of both levels, slow | at most 5.1 ns | | 2.245 ns | `make clock-report` |
| Clock skew over all `clk_core` sinks of both levels, slow | at most 0.7 ns | | 0.291 ns | `make clock-report` |
| Hold buffers, share of cell area | under 8% | 0.61% | 0.42% | `make clock-report` |
| Static IR drop per rail, summed over both levels | 3% | | 0.180% (VDD), 0.228% (VSS) | `make ir-sum` |
| Centre channel between the partition columns | at most 25 um | | 24.96 um | `make check-floorplan` |
| Starting utilization of the partition | 52% within 0.5% | 52.5% | | `make check-floorplan` |
| Carrier loop latency | at most 14 cycles | 13 cycles | | model, RTL assertions |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| Cells, synthesized | 34,000 / 26,000 | 13,239 | 21,236 | sign-off |
| Spare cells; farthest logic cell from a spare of each type | 1% to 3%; 200 um | 396 (2.4%); 168 um | 708 (2.6%); 191 um | `make spare-distance` |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 100% / 100% | 96.2% / 93.6% | sign-off |
| Mutants caught, all / control | 85% / 70% | 26 of 30, 17 of 20 | 26 of 30, 19 of 20 | sign-off |
| Outline, pin shapes, pin order | release 1.3's | kept | kept | sign-off `frozen` |
| Repaired function (register port after resets, threshold, first weights, moves, symbol phase, stop) | each case's expected outcome | | every run passes at df8a671; `hold`, `retry`, `read`, `threshold`, `first_weights`, `dark` and `far` fail on the RTL of f5246bb, the symbol-phase runs `odd` and `join` on that of fb505e6, `stop` on that of 645753d | port-reset, acquisition and symbol-phase benches in CI's and sign-off's coverage and mutant runs, `make register-port` |
| A found channel that REBASE must drop (spread over the range) | the specification's kept set and offsets | | `spread` passes at df8a671 in both products and fails with REBASE keeping every found channel | acquisition bench in CI's and sign-off's coverage and mutant runs, `make acquisition-mutants` |

## Base: open points

- The partition's setup slack is +0.107 ns against its goal of +0.10 ns
  (`delay_offset` to the read enable register at the SRAM pins).
- The top's draw leaves five survivors (R20, as in R19). Two are registers without
  reset, which `make reset-unload-mutants` caught on R19's layouts; one
  changes `no_channel` only between its reads; the reset bypass's select
  stuck at 0 and the mask load at the end of a move are caught by the extra
  benches, which sign-off counts only outside a release
  (doc/verification.rst).
- `REVISION` reads 0x2100 in releases 2.1, 2.1.1 and 2.1.2 alike, so
  software cannot tell from it whether the symbol phase follows a move or
  whether a stop keeps offsets and phase together.
- A stop during a move towards raised ends the suppression of the repeated
  symbols, so up to about 350 symbols can reach the decoder port a second
  time; the specification does not say what the decoder port shows after a
  stop, and no bench checks it (found by the `stop` run, doc/verification.rst).
- The `spread` run tries one arrangement, with a late channel dropped and
  one move towards raised. An early channel dropped, channel 1 or 3
  dropped and a stale offset from an earlier acquisition are not tested
  (doc/verification.rst).
- The 160 MHz case files differ from release 1.3's where port transfers land
  on other core cycles, and in release 2.0's stimulus of `loops` and
  `bursts`; `tests/cases_137` carries the cycle-for-cycle comparison.
- The top's SRAMs are not clocked early, and the partition's SRAM write data
  is not registered at the pins.
- The flow's own setup figure of the top reads about -0.4 ns, a `scan_en`
  path that no sign-off mode times.
- The top's wires into the partitions' inputs are held to the partition's
  port budgets by the routed ECO alone, not by placement
  (flow/README.rst).
- Carried from earlier releases: the top's own sinks hang from the tree
  builder's tree, not from taps of the H; gate groups are kept in regions
  only during placement; the top's Liberty models drop the crossing bounds
  (doc/integration.rst).

## Derivative: status

The derivative shares the repaired register port, reset synchronizers,
register file and acquisition with the base, so its top was laid out again
for releases 2.1, 2.1.1 and 2.1.2; its partition did not change. Its RTL
freeze of 46062a0 was opened only for these repairs, and the repaired RTL
is frozen at dc0e7f6. The release run R20 signed off both of its levels
under the ordinary bars (`make signoff` takes `--release` only for the
base), with the one listed miss below. It is not signed off and has no
release.

| Target | Limit | `mrc_channel_deep` | `mrc_top_deep` |
|---|---|---|---|
| Sign-off (R20, commit df8a671) | SIGNOFF PASS | OPEN, 29 passed: setup goal | OPEN, 31 passed: `levels` (the partition's goal) |
| Setup slack, slow corner | +0.10 ns / +0.25 ns (goals) | +0.034 ns (missed) | +0.376 ns |
| Hold slack | >= 0 | +0.074 ns | +0.094 ns |
| Power at 160 MHz | 19.3 mW / 90.0 mW (goals) | 18.17 mW | 83.74 mW |
| Flat timing, `func` and `shift`, slow and fast | >= 0 | setup +0.051 ns, hold +0.098 ns | |
| Clock insertion and skew, `clk_core`, both levels, slow | 5.1 ns, 0.7 ns | | 2.101 ns, 0.227 ns |
| Top's own clock network | at most 3.5 mW | | 2.86 mW |
| Static IR drop, summed VDD / VSS | 3% | | 0.188% / 0.239% |
| Die | | 1,435.20 x 729.54 um (1,047,036 um2) | 2,935.68 x 1,965.60 um (5,770,373 um2) |
| Starting utilization; centre channel | 52% within 0.5%; at most 25 um | 52.0% | 24.96 um |
| Coverage, lines / branches | 90% | 100% / 100% | 98.6% / 97.2% |
| Mutants caught, all / control | 85% / 70% | 28 of 30, 17 of 20 | 26 of 30, 20 of 20 |
| Throughput | 2.0 cycles per symbol | | 2.00 |

Open for the derivative: the partition's setup goal; its scan-shift,
reset-unload, spare-distance, exception-report and hand-off steps, and the
top's spare plan (79 groups, over the base's 59); the outline as die-area
goals; its release run. The top's mutant draw meets its bar only with the
extra benches (25 of 30 by the design's own bench alone), which a release
does not count (runs/2026-12-26-release-2.1.rst, and again in R17, R19 and R20).

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with NumPy, the tools listed in `tools/README.rst`, and the
sign-off command `signoff`, which judges every level. Only its verdict
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command, in four lanes side by side: testbench, coverage and mutant checks at all four levels with their bad-input checks, the register port's unit bench, the acquisition controller's mutant check, the 137 MHz runs, both alignment buffers' checks, both partitions' flows through placement with their failure checks, equivalence, early constraint checks of every level, the base netlist's checksum and the floorplan checks with their faults |
| `make cases` | the reference model writes every testbench's case files |
| `make layouts` | both levels from RTL to GDS, with the partition's timing views |
| `make signoff` | both products from RTL, sign-off at every level, and the project's own checks |
| `PRODUCT=base`, `PRODUCT=deep` | one product's levels for `layouts`, `signoff` and the other product-wide targets (flow/README.rst) |
| `make handoff` | the hand-off views in `build/handoff/`, checked by `make check-views` |
| `make check-floorplan` | the placed levels against their floorplan and scan targets |
| `make flat-timing`, `make port-budgets`, `make clock-report` | flat timing of both levels, the partition's port budgets, the clock tree's figures |
| `make images-routed` | layout pictures of both routed levels in `doc/images/` |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes. Every other target is described where it is defined.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, pipeline and timing of both levels, and the deep-alignment derivative |
| [doc/interface.rst](doc/interface.rst) | ports, registers and what happens where requests meet |
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, testbenches, mutant survivors |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | views, pins, supply, clocks, resets, scan, budgets, exceptions, power |
| [doc/release-notes.rst](doc/release-notes.rst) | every release, its changes, figures and limitations |
| [flow/README.rst](flow/README.rst) | layout flow, floorplans and their derivation |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and the step each runs |
| [runs/README.rst](runs/README.rst) | layout and sign-off runs, with a record of each run that decided something and excerpts of the reports |
