# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2 at 137 MHz. It
takes one 8-bit I/Q sample per telescope per cycle, aligns the four channels
in time, removes each channel's carrier phase in its own loop, weights the
channels for maximal-ratio combining, adds them, slices one symbol every two
cycles and hands the soft symbols to the decoder through a dual-clock buffer.
It is built as two levels: the channel partition `mrc_channel`, hardened once
and placed four times, and the top `mrc_top` with the shared logic in a
central spine. Together they hold about 72,000 cells and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's SRAM row](doc/images/mrc_top_routed.png)

## Status

Both levels are laid out at full size, routed to GDS and signed off:
`signoff` gives **SIGNOFF PASS** for `mrc_channel` and for `mrc_top`, and the
project's own checks (flat timing, clock report, IR sum, scan shift,
four-state run) pass. The figures below come from the release run R1, a
clean checkout of commit 04b7d5b built and signed off by `make signoff`,
whose figures equal the recorded ones in `runs/signoff.csv` (see
`runs/README.rst` for every run, and `runs/excerpts/` for the reports).

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.194 ns | +0.398 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.086 ns | +0.100 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.404 ns, hold +0.097 ns | | `make flat-timing` |
| Insertion delay, clock port to every flop and SRAM | <= 5.1 ns | 1.10 ns from its pin | 2.13 ns (slow) | `make clock-report` |
| Skew over all sinks of both levels | <= 0.7 ns | | 0.335 ns (slow) | `make clock-report` |
| Hold buffers, share of cell area | < 8% | 0.53% | 1.76% | `make clock-report` |
| Static IR drop per rail | 3% (2.0 + 1.0) | 0.055% | 0.048% | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| Cells at first synthesis | 17,000 / 13,000 estimated | 12,943 | 20,130 | synthesis, 16 lags |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 98.7% / 97.3% | 98.0% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 95% | sign-off |

The RTL is frozen at commit 04b7d5b: every later change to `rtl/` needs a
reason from a report, a review or a failing test, and CI checks coverage
from this point on.

Open points, none of which fails a target:

- The IR drop is computed with each level fed over all its top straps, since
  the chip's bumps are not known yet; the real figure will be higher.
- The reset values of `LOOP_KP` and `LOOP_KI` give a carrier loop with a
  damping of only 0.06, so its phase jitter sets the noise estimate of
  channels above about 17 dB. The specification gives a pair for a damping
  of 0.7; the reset values are unchanged.
- The top's clock H is the tree builder's, not a hand-placed trunk, and the
  partition's SRAM clocks arrive 0.09 ns after its mean rather than early.
- The weight engine is placed east of the spine's middle, not in the west
  half as planned, because a placement region there cost 3.4 ns.
- The top's own logic (20,130 cells at 16 lags) is larger than its first
  estimate of 13,000, mainly for the weight engine's 32 x 32 multiplier.
- Four mutants survive at each level; `doc/verification.rst` gives the reason
  for each.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, pipeline and timing of both levels |
| [doc/interface.rst](doc/interface.rst) | ports, registers and what happens where requests meet |
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, testbench runs |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, clocks, budgets, grid, scan |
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
| `make signoff` | every level from a clean checkout to GDS, `signoff` at both levels and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
