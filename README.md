# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold 88,312 placed cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

## Status

This is release 1.1 (doc/release-notes.rst): release 1.0 with new loop
gains, made as a functional ECO on release 1.0's signed-off layouts. The
release run R3 built commit aaad350 from a clean clone beside the
working checkout, with an empty build folder: `make signoff` rebuilt
release 1.0's layouts from commit eefdd87 and matched the release run's
DEF and GDS checksums, applied the patch of each level, and ran `signoff
--release` on both levels and the project's own checks.

**Neither level is SIGNOFF PASS.** Under the release bars the partition
gives SIGNOFF FAIL (31 checks passed; failed: mutants) because its overall
mutant draw misses its bar by one, an item that `signoff/pending` lists
with a tool reason, and the top gives SIGNOFF FAIL (32 passed; failed:
levels) only because its level check reads the partition's verdict. Every
other check of both levels passed, the lock and the `frozen` check were
judged at both, and every own check of the project passed (flat timing,
clock report, IR sum, scan shift and test-mode reset unload through all 20
chains, exception report, hand-off views and their check, and each check on
a bad input). The
figures below come from R3; `runs/README.rst` lists every run and
`runs/excerpts/` holds the reports' lines. The tools of each step are in
`tools/README.rst`.

Release 1.0 is still built from its commit eefdd87 by `make signoff`, and
this release's `make` builds it in `build/release-1.0/` as its start.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | FAIL: overall mutant draw 25 of 30, bar 26 (listed, tool reason); 31 checks pass | FAIL: level check reads the partition's verdict; 32 checks pass | R3 |
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.197 ns | +1.003 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.098 ns | +0.049 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.104 ns, hold +0.078 ns | | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.050% / 0.050% | 0.211% / 0.158% (fed at the strap ends) | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Loop from the reset gains: damping, phase margin | about 0.7 | 0.70, 54 degrees (216 kHz) | | `model/loop_design.py` |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 12,946 | 20,787 (16 lags) | sign-off |
| Placed cells, 4 x partition + top | about 81,000 | 15,816 | 25,048 | sign-off, 88,312 in all |
| Start cells moved or resized by the ECO | none | 0 (487 added, 263 removed) | 0 (267 added, 89 removed) | sign-off `frozen` |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 98.7% / 97.3% | 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 83.3% / 80% | 86.7% / 95% | sign-off |

Clock report (R3, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.053 to 1.103 ns | 0.425 to 0.445 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.014 to 1.969 ns | 0.421 to 0.826 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels | 2.188 ns | 0.898 ns |
| Skew over all `clk_core` sinks of both levels | 0.272 ns | 0.122 ns |
| Hold buffers, share of cell area, partition / top | 0.27% / 0.62% | |

Closed in this release: the loop gains reset to a damping of 0.70 at 216
kHz and reach the widest loop that the 13-cycle latency holds; the loop's
response from the reset gains is checked by the testbench; the top's two
reset survivors are caught by the new test-mode reset unload; the release
run's lock check is judged; the cell ceilings are stated in the
specification.

The RTL was frozen at commit 04b7d5b. It changed since in the weight
engine's multiplier (425e72a, for timing, in release 1.0) and, for release
1.1, in the loop filter's proportional scale and the gains' reset values
(8663cdc).

Open points:

- The partition's overall mutant draw catches 25 of 30 against a bar of 26
  and stands in `signoff/pending` with a reason that starts with "tool:",
  so neither level's release verdict is SIGNOFF PASS (R3). Its survivor 32
  changes no output, which `make mutant-equivalence` shows over every
  input; sign-off's proof of it stops undecided on this RTL (it was proved
  on release 1.0's). The other four survivors remove resets that no port
  shows; `make reset-unload-mutants` catches them at gate level, which the
  RTL draw does not count.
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
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, testbench runs |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | the integrator's guide: views, pins, supply, clocks, resets, scan, budgets, exceptions, power |
| [doc/release-notes.rst](doc/release-notes.rst) | releases 1.1 and 1.0: changes, figures against every target, limitations |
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
| `make ci` | the test command: lock, design and testbench checks with coverage and mutants, a four-state run, the partition's flow through placement with its own failure checks, equivalence of the placed netlist with the RTL, early constraint checks of both levels, and the floorplan check |
| `make cases` | runs the reference model and writes the testbench's case files |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place-mrc_channel`, `make place-mrc_top` | synthesis and layout through placement |
| `make four-state` | one testbench run in the four-state simulator, from X |
| `make images-routed`, `make images-eco` | layout pictures of both routed levels in `doc/images/`, and with the ECO's cells highlighted |
| `make start-layouts` | release 1.0's layouts from commit eefdd87 in `build/release-1.0/`, checked against the release run's checksums |
| `make signoff` | every level from a clean checkout to GDS (release 1.0's layouts with each level's functional ECO), `signoff --release` at both levels and the project's own checks |
| `make reset-unload` | the test-mode reset-state unload through every scan chain of both levels (`reset-unload-mutants` for the reset survivors) |
| `make eco-files` | renews the committed ECO patches, their summaries and the frozen sections after a change |
| `make mutant-equivalence` | the exhaustive check of the partition's equivalent survivor, and its fault |
| `make handoff` | the hand-off views in `build/handoff/`, then `make check-views` checks each against its source |
| `make exception-report` | every timing exception of both levels, failing on a same-clock register path under one |
| `make pin-map`, `make power-sources` | the pin-side picture and the top's supply feed points, from the routed top |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
