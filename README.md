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

This is release 1.1.1 (doc/release-notes.rst), and both levels are
**SIGNOFF PASS** under the release bars. Release 1.1.1 is release 1.1 (new
loop gains, made as a functional ECO on release 1.0's signed-off layouts)
with a testbench of the channel partition at its own ports, which now runs
the partition's functional checks, mutant draws, gate simulation and power.
The release run R4 built commit 4e5c0e8 from a clean clone beside the
working checkout, with an empty build folder: `make signoff` rebuilt
release 1.0's layouts from commit eefdd87 and matched the release run's DEF
and GDS checksums, applied the patch of each level, and ran `signoff
--release` on both levels and the project's own checks. The partition gave
SIGNOFF PASS (32 checks passed) and the top SIGNOFF PASS (33 passed), with
the lock, `frozen` and record checks judged at both levels. Every own check
of the project passed (flat timing, clock report, IR sum, scan shift and
test-mode reset unload through all 20 chains, exception report, hand-off
views and their check, and each check on a bad input). `signoff/pending` is
empty. The figures below come from R4; `runs/README.rst` lists every run and
`runs/excerpts/` holds the reports' lines. The tools of each step are in
`tools/README.rst`.

Release 1.1 is still built by `make signoff` from its commit aaad350, and
release 1.0 from eefdd87. This release's `make` builds release 1.0 in
`build/release-1.0/` as its start, and its layouts are release 1.1's, equal
checksum for checksum.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 32 checks | PASS, 33 checks | R4 |
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.197 ns | +1.003 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.098 ns | +0.049 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.104 ns, hold +0.078 ns | | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.049% / 0.049% | 0.211% / 0.158% (fed at the strap ends) | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Loop from the reset gains: damping, phase margin | about 0.7 | 0.70, 54 degrees (216 kHz) | | `model/loop_design.py` |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 12,946 | 20,787 (16 lags) | sign-off |
| Placed cells, 4 x partition + top | about 81,000 | 15,816 | 25,048 | sign-off, 88,312 in all |
| Start cells moved or resized by the ECO | none | 0 (487 added, 263 removed) | 0 (267 added, 89 removed) | sign-off `frozen` |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 98.6% / 98.1% (partition testbench) | 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 90% / 95% (27 of 30, 19 of 20) | 86.7% / 95% | sign-off |

Clock report (R4, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.053 to 1.103 ns | 0.425 to 0.445 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.014 to 1.969 ns | 0.421 to 0.826 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels | 2.188 ns | 0.898 ns |
| Skew over all `clk_core` sinks of both levels | 0.272 ns | 0.122 ns |
| Hold buffers, share of cell area, partition / top | 0.27% / 0.62% | |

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
(8663cdc). Release 1.1.1 changed no RTL.

Open points:

- Four of the partition's mutants survive the draws, within the bars. Two
  remove resets that no port shows, even with a reset between two edges;
  the gate-level reset unload catches them, which the RTL draw does not
  count. Sign-off's proof did not decide the other two (32 and 96), which
  change no output by the reasons on the verification page.
- The partition testbench does not reach the loop filter's integrator
  saturation (its largest integrator is about 10.7 million against 2^31).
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
| [doc/release-notes.rst](doc/release-notes.rst) | releases 1.1.1, 1.1 and 1.0: changes, figures against every target, limitations |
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
