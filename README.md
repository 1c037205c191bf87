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
spare cells (8 of them now in use) and 10 SRAMs.

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The spare cells that release 1.2.1 uses are highlighted in
[doc/images/mrc_top_used_spares.png](doc/images/mrc_top_used_spares.png),
and with their wires in
[doc/images/mrc_top_used_spares_zoom.png](doc/images/mrc_top_used_spares_zoom.png).
Release 1.2's spare cells are shown in
[doc/images/mrc_top_spares.png](doc/images/mrc_top_spares.png) and
[doc/images/mrc_channel_spares.png](doc/images/mrc_channel_spares.png).

## Status

The tree is on its way to release 1.3, a new base layout of both levels
from RTL for lower power, which keeps release 1.2.1's outline, pin shapes
and pin order. `make layouts` and `make signoff` now lay both levels out
from the RTL, with the spare cells placed in the placement stage
(flow/README.rst). The figures below are still release 1.2.1's.

Release 1.2.1 (doc/release-notes.rst) adds the sticky fade flag
`STATUS` bit 14 (`fade_seen`, write 1 to clear) and steps the metal
revision, so `REVISION` reads 0x1201, as a change in metal and via alone on
release 1.2's routed layouts: at the top, 20 input pins move onto the nets
of seven spare cells and one opposite revision tie; no cell is added,
removed, resized or moved; the partition is release 1.2's, byte for byte.
Before sign-off the flow proves the patched netlist equal to the netlist
synthesized from the changed RTL.

Release 1.2.1 is signed off at both levels. The release run R7 built
commit 80d96e1 from a clean clone beside the working checkout, with an
empty build folder. `make signoff` rebuilt release 1.2's layouts from
commit 830ad93 (which rebuilds release 1.1.1's from 4e5c0e8 and release
1.0's from eefdd87) and matched their DEF and GDS checksums, applied the
metal-only patch, and ran `signoff --release` on both levels and the
project's own checks. Both levels gave SIGNOFF PASS: the partition with
30 checks passed (`frozen`, `rebuilt`, `levels` and `faults` not
applicable) and the top with 33 passed. The lock check, which holds the
two testbenches, and the record check were judged and passed at both
levels, and `frozen` at the top. Every own check of the project passed
(flat timing, clock report, IR sum, scan shift and test-mode reset unload
through all 20 chains with the stitched flop, exception report, spare
distance, the paths through the used spares, the partition's byte
comparison with release 1.2, hand-off views with the spare lists and their
check, and each check on a bad input). The partition's final DEF and GDS
equal release 1.2's checksum for checksum, and every figure of both levels
equals that of the earlier release run R6.

The code of release 1.2.1 is that of commit 0fd7fe6. Commit 80d96e1 changes
only the partition's sign-off configuration: the partition has no frozen
table, because release 1.2.1 leaves it exactly as release 1.2 built it and
sign-off's `frozen` check compares a layout that a fix or an ECO changed
with its start. `make partition-unchanged` compares its final DEF,
netlist, GDS and abstract with release 1.2's byte for byte, in `make
layouts` and in `make signoff`. `signoff/pending` is empty. Later commits
change only documents, records and excerpts. The figures below come from
R7; `runs/README.rst` lists every run and `runs/excerpts/` holds the
reports' lines. The tools of each step are in `tools/README.rst`.

Releases 1.2.1, 1.2, 1.1.1, 1.1 and 1.0 are still built: `make signoff`
builds release 1.2.1 from commit 80d96e1 in `build/release-1.2.1/`, as the
start of the frozen check, and that build makes release 1.2 from 830ad93,
which makes release 1.1.1 from 4e5c0e8, which in turn makes release 1.0
from eefdd87 and applies release 1.1's patches.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 30 passed | PASS, 33 passed | R7 |
| Core clock, setup slack at the slow corner | 7.30 ns, slack >= 0 | +0.185 ns | +0.239 ns | sign-off, extracted, 5% OCV |
| Hold slack, slow and fast corners | >= 0 | +0.098 ns | +0.049 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.092 ns, hold +0.080 ns | | `make flat-timing`, SPEF per corner |
| Paths through the used spares, both modes and corners | >= 0 | | setup +3.205 ns, hold +0.157 ns | `make metal-paths` |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.049% / 0.049% | 0.211% / 0.158% (fed at the strap ends) | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | reference model, RTL assertions |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.6%, 220 symbols | | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | testbench workload |
| `REVISION` read, fade-flag runs | 0x1201, pass | | 0x1201; `reset_reg` passes on the RTL, the synthesized and the final netlist | runs `stalls`, `reset_reg`, sign-off bench and gatesim |
| Patched netlist against the resynthesized one | proved | unchanged | proved equal | ECO proof in the metal stage |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | sign-off |
| Cells, synthesized | 34,000 / 26,000 | 12,946 | 20,822 (16 lags) | sign-off |
| Placed cells of the design, 4 x partition + top | about 81,000 | 15,816 | 26,501 | sign-off's `placed_cells` less the spares, 89,765 in all |
| Spare cells, with their ties; used | 1% to 3% | 384 (2.4%); none | 612 (2.3%) and 16 opposite revision ties; 7 and 1 | spare lists |
| Farthest logic cell from a spare of each type, used spares left out | 200 um (0.56 ns) | 182 um | 176 um (flop), 170 um (others) | `make spare-distance` |
| Cells added, removed, resized or moved since release 1.2 | none | none (byte-identical) | none; 31 nets routed again | `make partition-unchanged`; sign-off `frozen` at the top |
| DRC and LVS | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 100% / 100% (partition testbench) | 98.1% / 96.8% | sign-off |
| Mutants caught, all / control | 85% / 70% | 90% / 95% (27 of 30, 19 of 20) | 86.7% / 95% (26 of 30, 19 of 20) | sign-off |

Clock report (R7, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%. The
flag register is one more `clk_core` sink (11,837), on the ungated leaf
`clknet_leaf_78_clk_core`, where it arrives 2.173 ns (slow) and 0.867 ns
(fast) after the clock port:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins | 1.059 to 1.107 ns | 0.428 to 0.446 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.014 to 1.974 ns | 0.422 to 0.828 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels | 2.192 ns | 0.900 ns |
| Skew over all `clk_core` sinks of both levels | 0.268 ns | 0.120 ns |
| Hold buffers, share of cell area, partition / top | 0.26% / 0.58% | |

Closed in release 1.2.1: the sticky fade flag, in the specification, the
model, five testbench scenarios in `reset_reg` and the RTL, and as a
metal-only change from spare cells; the metal stage's own checks (fanout
limit in the patch writer, pin access, chain table from the final netlist,
a record pairing each used spare with its RTL register, which the spare
list, scan description, reset unload and spare distance read); a proof of
each ECO stage's netlist before sign-off, seen to refute release 1.2's
first read-path patch and a metal patch with two pins swapped; and the
partition testbench now drives the loop filter's integrator into both rails
(`loops_low`), reaching 100% of the partition's lines and branches.

Closed in release 1.2: the `REVISION` register and the spare cells of both
levels. Release 1.1.1 closed the partition's own testbench and its mutant
bars, and release 1.1 the loop gains, the step response check, the
test-mode reset unload, the judged lock check and the cell ceilings.

The RTL was frozen at commit 04b7d5b. It changed since in the weight
engine's multiplier (425e72a, for timing, in release 1.0), for release 1.1
in the loop filter's proportional scale and the gains' reset values
(8663cdc), for release 1.2 by the `REVISION` register (3fa6ad8) and for
release 1.2.1 by the fade flag and metal revision 0x01 (9f34a47).

Open points:

- The fade-flag scenario that catches a clear that wins over a set relies on
  a clear landing in the last cycle of a fade, which the run reaches by
  releasing `rst_core_n` one cycle late. A one-cycle change in the register
  port's or the engine's timing would make it miss that fault without any
  run failing. The scenario of a fade seen only through the flag was not
  shown to catch a fault of its own.
- No mutant of the top's draw fell in the flag's logic, so the draw says
  nothing about it; the wrong RTL copies listed on the verification page
  stand for it.
- The top's worst setup path is still release 1.2's rebuilt read path
  (`u_correlator.best_metric` to `u_register_file.access_rdata[7]`,
  +0.239 ns, against +1.003 ns in release 1.1.1).
- The router redraws neighbouring nets when it routes a change (11 beside
  the 20 touched nets at the top here), so the metal differs beyond the new
  wires. Timing, DRC and LVS were judged again on it.
- The pin-access stop (DRT-1231) has not been seen: no pin of this patch
  lacked an access point, so the stop was never taken.
- Four of the partition's mutants survive the draws, within the bars, for
  the reasons on the verification page.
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
| [doc/release-notes.rst](doc/release-notes.rst) | releases 1.2.1, 1.2, 1.1.1, 1.1 and 1.0: changes, figures against every target, limitations |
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
