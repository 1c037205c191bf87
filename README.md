# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold 89,765 placed cells of their own, 2,164
spare cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The spare cells of release 1.2 are highlighted in
[doc/images/mrc_top_spares.png](doc/images/mrc_top_spares.png) and
[doc/images/mrc_channel_spares.png](doc/images/mrc_channel_spares.png), and
the top's ECO cells in [doc/images/mrc_top_eco.png](doc/images/mrc_top_eco.png).

## Status

This is release 1.2 (doc/release-notes.rst), and both levels are **SIGNOFF
PASS** under the release bars. Release 1.2 adds the read-only register
`REVISION` (0x0B, reads 0x1200), each of whose bits is a tie cell of its
own with the opposite tie cell beside it, and spare cells in both levels,
made as an ECO on release 1.1.1's signed-off layouts: no cell of release
1.1.1 moved. It also adds the flow's metal-only ECO stage, which the dry
run D1 tried by stepping `REVISION` to 0x1201 in metal and via alone.
The release run R5 built commit 830ad93 from a clean clone beside the
working checkout, with an empty build folder: `make signoff` rebuilt
release 1.1.1's layouts from commit 4e5c0e8 (which rebuild release 1.0's
from eefdd87) and matched their DEF and GDS checksums, applied the top's
functional patch and both levels' spare stages, and ran `signoff
--release` on both levels and the project's own checks. The partition gave
SIGNOFF PASS (32 checks passed) and the top SIGNOFF PASS (33 passed), with
the lock, `frozen` and record checks judged and passed at both levels.
Every own check of the project passed (flat timing, clock report, IR sum,
scan shift and test-mode reset unload through all 20 chains, exception
report, spare distance, hand-off views with the spare lists and their
check, and each check on a bad input, the metal-only stage's among them).
`signoff/pending` is empty.
Commits after 830ad93 change only documents, records, pictures and the
title lines of two scripts. The figures below come from R5;
`runs/README.rst` lists every run and
`runs/excerpts/` holds the reports' lines. The tools of each step are in
`tools/README.rst`.

Release 1.1.1 is still built by `make signoff` from its commit 4e5c0e8,
release 1.1 from aaad350 and release 1.0 from eefdd87. This release's
`make` builds release 1.1.1 in `build/release-1.1.1/` as its start.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 32 checks | PASS, 33 checks | R5 |
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.185 ns | +0.240 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.098 ns | +0.050 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.092 ns, hold +0.079 ns | | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.049% / 0.049% | 0.211% / 0.158% (fed at the strap ends) | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Loop from the reset gains: damping, phase margin | about 0.7 | 0.70, 54 degrees (216 kHz) | | `model/loop_design.py` |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| `REVISION` read | 0x1200 | | 0x1200 on the RTL, the synthesized and the final netlist | run `stalls`, sign-off bench and gatesim |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 12,946 | 20,699 (16 lags) | sign-off |
| Placed cells of the design, 4 x partition + top | about 81,000 | 15,816 | 26,501 | sign-off's `placed_cells` less the spares, 89,765 in all |
| Spare cells, with their ties | 1% to 3% | 384 (2.4%) | 612 (2.3%) and 16 opposite revision ties | spare lists |
| Farthest logic cell from a spare of each type | 200 um (0.56 ns) | 182 um | 176 um | `make spare-distance` |
| Start cells moved or resized by the ECO | none | 0 (384 added) | 0 (2,498 added, 417 removed by the patch) | sign-off `frozen` |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 98.6% / 98.1% (partition testbench) | 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 90% / 95% (27 of 30, 19 of 20) | 86.7% / 95% | sign-off |
| Metal-only dry run: base layers, equivalence at 0x01, timing, DRC, LVS | all pass | | all pass, 0 cells changed | D1 |

Clock report (R5, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%. The
spare flops' clock pins are tied low, so the tree gained no sink; the hold
buffers are release 1.1.1's, and their share fell with the added cell area:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.059 to 1.107 ns | 0.428 to 0.446 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.014 to 1.974 ns | 0.422 to 0.828 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels | 2.192 ns | 0.900 ns |
| Skew over all `clk_core` sinks of both levels | 0.269 ns | 0.120 ns |
| Hold buffers, share of cell area, partition / top | 0.26% / 0.58% | |

Closed in release 1.2: the `REVISION` register and the spare cells of both
levels, with the spare plan, stage, distance check, hand-off lists and the
scan description's spare set; the metal-only ECO stage with its fault check
and the dry run D1 (frozen base layers, equivalence with the netlist
synthesized at 0x01, timing, DRC and LVS all pass); both mutant draws run
again on the new RTL (M2, M3), with the same counts and survivors.

Closed in release 1.1.1: the partition is tested at its own ports, every
output compared in every cycle with the reference model, and its mutant
draws meet their bars from that testbench alone (27 of 30 and 19 of 20,
where the system testbench gave 25 and 16). Its four survivors change no
output (doc/verification.rst, Mutants); survivor 32 keeps `make
mutant-equivalence` as its evidence. Release 1.1 closed the loop gains
(damping 0.70 at 216 kHz from reset, the widest loop that the 13-cycle
latency holds within `LOOP_KP`), the loop's step response check, the
test-mode reset unload, the judged lock check and the cell ceilings.

The RTL was frozen at commit 04b7d5b. It changed since in the weight
engine's multiplier (425e72a, for timing, in release 1.0) and, for release
1.1, in the loop filter's proportional scale and the gains' reset values
(8663cdc). Release 1.1.1 changed no RTL. Release 1.2 added the
`REVISION` register (3fa6ad8).

Open points:

- The top's worst setup path in sign-off is now the rebuilt read path of
  the register port (`u_correlator.best_metric` to
  `u_register_file.access_rdata[7]`, +0.240 ns against +1.003 ns in
  release 1.1.1). The patch copies the read path's cones whole, since a
  patch that reused start nets was refuted by sign-off's proof; the copied
  cones are placed beside the old spine logic rather than optimized in it.
- The flow's own random-vector patch check passed the refuted patch; only
  sign-off's proof caught it (design review case 35).
- Routing the spares' tie nets made the router redraw neighbouring nets
  (222 in the partition, part of the top's 4,468), so the metal of release
  1.2 differs beyond the new wires. Timing, DRC and LVS were judged again on
  it.
- The metal-only stage was tried on one rewire (D1). A change that uses
  spare gates and flops was not tried, and the stage does not handle the
  router's stop on a pin without an access point (DRT-1231).

- Four of the partition's mutants survive the draws, within the bars. Two
  remove resets that no port shows, even with a reset between two edges;
  the gate-level reset unload catches them, which the RTL draw does not
  count. Sign-off's proof did not decide the other two (32 and 96), which
  change no output by the reasons on the verification page.
- R5's partition testbench did not reach the loop filter's integrator
  saturation. Since then `loops_low` goes on with a wind phase that holds
  the integrator at both rails, which brings the partition's coverage to
  100% of lines and branches (Kebnekaise-MRC verification, Partition
  testbench). Sign-off's gate simulation and mutant draws have not been
  run again with it.
- The IR figure is static, with ideal supplies at the strap ends.
- The top's Liberty models drop the crossing bounds, and the written SDCs
  take their budgets from internal registers (integration notes).
- The SRAM-facing registers do not sit next to the SRAM pins, and the top's
  clock H is the tree builder's.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, pipeline and timing of both levels |
| [doc/interface.rst](doc/interface.rst) | ports, registers and what happens where requests meet |
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, both testbenches and their runs, mutant survivors |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | the integrator's guide: views, pins, supply, clocks, resets, scan, budgets, exceptions, power |
| [doc/release-notes.rst](doc/release-notes.rst) | releases 1.2, 1.1.1, 1.1 and 1.0: changes, figures against every target, limitations |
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
| `make place-mrc_channel`, `make place-mrc_top` | synthesis and layout through placement |
| `make four-state` | one testbench run in the four-state simulator, from X |
| `make images-routed`, `make images-eco`, `make images-spares` | layout pictures of both routed levels in `doc/images/`, with the top's ECO cells or the spare cells highlighted |
| `make start-layouts` | release 1.1.1's layouts from commit 4e5c0e8 in `build/release-1.1.1/`, checked against `eco/release-1.1.1.md5` |
| `make signoff` | every level from a clean checkout to GDS (release 1.1.1's layouts with the top's functional patch and both levels' spare cells), `signoff --release` at both levels and the project's own checks |
| `make reset-unload` | the test-mode reset-state unload through every scan chain of both levels (`reset-unload-mutants` for the reset survivors) |
| `make eco-files` | renews the committed ECO patch, its summary, the spare stages' lines and the frozen sections after a change |
| `make spare-plans`, `make spare-distance` | the spare plans from release 1.1.1's layouts, and the distance from every logic cell to the nearest spare of each type |
| `make metal-dry-run`, `make signoff-metal-dry-run` | the metal-only stage stepping `REVISION` to 0x1201 on a copy of the routed top, and its own sign-off |
| `make mutant-equivalence` | the exhaustive check of the partition's equivalent survivor, and its fault |
| `make handoff` | the hand-off views in `build/handoff/`, then `make check-views` checks each against its source |
| `make exception-report` | every timing exception of both levels, failing on a same-clock register path under one |
| `make pin-map`, `make power-sources` | the pin-side picture and the top's supply feed points, from the routed top |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
