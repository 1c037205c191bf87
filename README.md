# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold 87,238 placed cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

## Status

This is release 1.0 (doc/release-notes.rst). The release run R2 built commit
eefdd87 from a clean checkout with an empty build folder: `make signoff`
gave **SIGNOFF PASS** for `mrc_channel` and for `mrc_top` under the release
bars of `signoff`, where nothing may be open, and every own check of the
project passed (flat timing, clock report, IR sum, scan shift through all 20
chains, exception report, hand-off views and their check, and each check on a
bad input). The figures below come from R2; `runs/README.rst` lists every
run and `runs/excerpts/` holds the reports' lines. The tools of each step are
in `tools/README.rst`.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.300 ns | +1.222 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.098 ns | +0.048 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.337 ns, hold +0.078 ns | | `make flat-timing`, SPEF per corner |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.050% / 0.050% | 0.212% / 0.158% (fed at the strap ends) | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 12,941 | 20,721 (16 lags) | sign-off |
| Placed cells, 4 x partition + top | about 81,000 | 15,592 | 24,870 | sign-off, 87,238 in all |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 98.7% / 97.3% | 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 95% | sign-off |

Clock report (R2, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.052 to 1.102 ns | 0.425 to 0.444 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.014 to 1.969 ns | 0.421 to 0.826 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels | 2.187 ns | 0.898 ns |
| Skew over all `clk_core` sinks of both levels | 0.273 ns | 0.122 ns |
| Hold buffers, share of cell area, partition / top | 0.27% / 0.62% | |

Closed in this release: the placed size is counted (16 lags stay, the
accepted count nearest 81,000), the spine's SRAMs are stacked at its east
end, the flow repairs against sign-off's per-corner wires and the flat
timing reads each corner's SPEF, the top's IR drop is computed with the
chip's ring at the ends of its straps, and every timing exception is
accounted for.

The RTL was frozen at commit 04b7d5b. Its one change since, the weight
engine's multiplier in byte-by-byte products (425e72a), was made for the
timing report in `runs/2026-12-24-spine-stack.rst`, and CI checks coverage
from the freeze on.

Open points, none of which fails a target:

- The reset values of `LOOP_KP` and `LOOP_KI` give a carrier loop with a
  damping of only 0.06; the specification gives a pair for 0.7.
- Four mutants survive at each level (and one of the top's control draw);
  `doc/verification.rst` gives the reason for each. Two of the top's, removed
  resets in the weight engine, would need a test-mode run.
- The locked cell limits (34,000 and 26,000) are twice the requirements'
  estimates of 17,000 and 13,000 cells.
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
| [doc/release-notes.rst](doc/release-notes.rst) | release 1.0: contents, figures against every target, limitations |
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
| `make images-routed` | layout pictures of both routed levels in `doc/images/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff --release` at both levels and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`, then `make check-views` checks each against its source |
| `make exception-report` | every timing exception of both levels, failing on a same-clock register path under one |
| `make pin-map`, `make power-sources` | the pin-side picture and the top's supply feed points, from the routed top |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
