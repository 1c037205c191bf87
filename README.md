# Kebnekaise-MRC

Kebnekaise-MRC is the four-aperture coherent optical maximal-ratio combiner of
a satellite laser-link ground station receiver, in IHP SG13G2. It is a
160 MHz grade that also runs at 137 MHz: closed with the core clock at
6.25 ns, it behaves the same in every core cycle at any period up to
7.30 ns. It takes one 8-bit I/Q sample per telescope per cycle, aligns the
four channels in time, removes each channel's carrier phase in its own loop,
weights the channels for maximal-ratio combining, adds them, slices one
symbol every two cycles and hands the soft symbols to the decoder through a
dual-clock buffer. It is built as two levels: the channel partition
`mrc_channel`, hardened once and placed four times, and the top `mrc_top`
with the shared logic in a central spine. Together they hold 94,546
placed cells of their own, 2,308 spare cells and 10 SRAMs.

| Figure | 137 MHz | 160 MHz |
|---|---|---|
| Samples per aperture | 137 MS/s | 160 MS/s |
| Soft symbols at the decoder port (100 MHz) | 68.5 M/s | 80 M/s |
| Alignment range, 1,024 samples | 7.47 us | 6.40 us |
| Weight update, every 13,700 cycles | 100 us | 85.6 us |

![Top level, routed: four partitions around the spine, with the output buffer's two SRAMs stacked at its east end](doc/images/mrc_top_routed.png)

The partition's routed layout is in
[doc/images/mrc_channel_routed.png](doc/images/mrc_channel_routed.png), and
the top's drawn clock trunk in
[doc/images/mrc_top_clock_trunk.png](doc/images/mrc_top_clock_trunk.png).

## Status

This is release 2.0 (doc/release-notes.rst), the 160 MHz grade: both
levels laid out again from RTL with `clk_core` at 6.25 ns in release 1.3's
outline, pin shapes and pin order, so that release 2.0 takes release 1.3's
place in the chip. No register stage was added. The partition's SRAM
enables and addresses now come from registers beside the pins, loaded one
cycle ahead, each partition SRAM is clocked about 0.2 ns ahead of its
earliest read register, and `REVISION` reads 0x2000. The function is
unchanged: the two locked testbenches pass unchanged at 6.25 ns on the
RTL and both netlists, `tests/cases_137` (the 7.30 ns case files) differs
from release 1.3's only in the two `REVISION` reads and passes on the new
RTL at 7.3 ns (`make bench-137`), and the alignment buffer matches
release 1.3's at every SRAM pin and output in every cycle of a random run
of 1,000,000 cycles with resets and offset moves (`make
align-equivalence`). The 6.25 ns case files differ from release 1.3's
wherever a register or decoder port transfer lands on another core cycle
at the faster clock, and carry release 2.0's stimulus in two runs
(doc/verification.rst).

Release 2.0 is signed off at both levels. The release run R11 built
commit 1549350 from a clean clone beside the working checkout, with an
empty build folder. `make signoff` built release 1.3's layouts from commit
1e723f0 (which builds release 1.2.1 and the releases before it in turn)
as the start of each level's frozen check, laid both levels out from RTL
and ran `signoff --release` on both and the project's own checks. Both
levels gave SIGNOFF PASS, the partition with 31 checks passed and the top
with 33, with `lock`, `frozen`, `record`, `levels` and the setup and power
goals judged and passed, and every own check passed; `make handoff` wrote
its 34 files. The system runs catch 27 of the 30 top mutants drawn on
release 2.0's RTL (bar 26). The earlier release run R10 (fa8b0cc) made
the same layouts, byte for byte, but its case files lacked release 2.0's
stimulus of `loops` and `bursts`, so the top caught 25 of 30 and stayed
open. `.ci/run` passed with an empty HOME from clean clones of 6cf0e75
(525 s) and of f9c3119, which records R11 (496 s). Commits after 1549350 change only documents, records, excerpts,
mutant and ranking tables, and the register ranking's scripts, which
neither `make signoff` nor CI runs. `runs/README.rst` lists every run and
`runs/excerpts/` holds the reports' lines; the tools of each step are in
`tools/README.rst`.

Release 1.3 (code ea4288c, final commit 1e723f0) is signed off at both
levels by its release run R9, and is still built: `make signoff` builds it
in `build/release-1.3/` from 1e723f0, and that build makes release 1.2.1
from 80d96e1, which makes release 1.2, 1.1.1 and 1.0 in turn.

| Target | Limit | Partition | Top | Release 1.3 (R9), 7.30 ns | Source |
|---|---|---|---|---|---|
| Sign-off, `--release` | SIGNOFF PASS | PASS, 31 passed | PASS, 33 passed | PASS, PASS | R11 |
| `clk_core`, `func`, both levels | 6.25 ns (locked) | 6.25 ns | 6.25 ns | 7.30 ns | sign-off `sdc` |
| Every `set_max_delay`, crossings and reset ports | at most 6.25 ns (locked) | | 6.25 ns | 7.30 ns | sign-off `sdc` |
| Setup slack, slow corner, 5% OCV | partition +0.10 ns, top +0.25 ns (goals) | +0.107 ns | +0.418 ns | +0.300 ns, +0.993 ns | sign-off, extracted |
| Hold slack, slow and fast corners | >= 0 | +0.097 ns | +0.075 ns | +0.100 ns, +0.099 ns | sign-off |
| Flat timing, both levels, `func` and `shift`, slow and fast | >= 0 | setup +0.190 ns, hold +0.101 ns | | setup +0.552 ns, hold +0.099 ns | `make flat-timing`, SPEF per corner |
| Partition port budgets | every port within its budget and minimum | pass, least margin 0.16 ns | | 4.4 ns each way | `make port-budgets` |
| Block power at 160 MHz, the top with four partitions | at most 90.0 mW (goal) | | 86.96 mW | 72.85 mW at 137 MHz | sign-off `power`, last 16,384 cycles |
| Partition power at 160 MHz | at most 19.3 mW (goal) | 19.19 mW | | 16.05 mW at 137 MHz | sign-off `power`, whole partition run |
| Top's own clock network at 160 MHz | at most 3.5 mW | | 2.52 mW (556 buffers, 51 gates) | 2.22 mW at 137 MHz | `make clock-report` |
| SRAM clocks ahead of their earliest read register, slow | 0.10 to 0.25 ns (planned 0.20 ns) | 0.187 ns (bank 0), 0.178 ns (bank 1) | top's SRAMs not moved | none | `make clock-report` |
| Static IR drop per rail, VDD / VSS | 2.0% + 1.0% = 3% | 0.062% / 0.071% | 0.130% / 0.158%, summed 0.192% / 0.229% | 0.182% / 0.183% summed | sign-off, summed by `make ir-sum` |
| Carrier loop latency | <= 14 cycles | 13 cycles | | 13 cycles | reference model, RTL assertions |
| Loop response to a phase step: overshoot, settling | 32%, 260 symbols (specification) | 25.7%, 218 symbols | | 25.6%, 220 symbols | system testbench `steps` |
| Throughput | 2.0 cycles per symbol | | 2.000 | 2.000 | testbench workload |
| `REVISION` read | 0x2000 | | 0x2000 | 0x1300 | run `stalls`, sign-off bench and gatesim |
| Outline, pin shapes, pin order | release 1.3's | kept | kept | release 1.2.1's | sign-off `frozen`, `make check-outline` |
| Die area | 820,000 / 4,690,000 um2 | 819,403 um2 | 4,680,143 um2 | the same | sign-off |
| Starting utilization of the partition | 52% within 0.5% | 52.5% | | 52.0% | `make check-floorplan` |
| Cells, synthesized | 34,000 / 26,000 | 13,239 | 20,998 (16 lags) | 13,186, 20,988 | sign-off |
| Placed cells of the design, 4 x partition + top | about 81,000 | 16,826 | 27,242 | 16,380, 25,671 | sign-off's `placed_cells` less the spares, 94,546 in all |
| Spare cells, with their ties; used | 1% to 3% | 396 (2.4%); none | 708 (2.6%) and 16 opposite revision ties; none | 384, 708 and 16 | spare lists |
| Farthest logic cell from a spare of each type | 200 um (0.56 ns) | 168 um | 174 um | 167 um, 168 um | `make spare-distance` |
| DRC and LVS | clean | clean | clean | clean | sign-off |
| Testbench coverage, lines / branches | 90% | 100% / 100% (partition testbench) | 98.1% / 96.7% | 100% / 100%, 98.1% / 96.7% | sign-off |
| Mutants caught, all / control | 85% / 70% | 86.7% / 85% (26 of 30, 17 of 20) | 90% / 100% (27 of 30, 20 of 20) | 86.7% / 95%, 86.7% / 95% | sign-off |

Clock report (R11, `make clock-report`, the same per-corner parasitics as
sign-off), against the requirements' limits of 5.1 ns, 0.7 ns and 8%:

| Figure | Slow | Fast |
|---|---|---|
| Insertion to the four partition clock pins, at the drawn H's legs | 1.067 to 1.090 ns | 0.436 to 0.444 ns |
| Insertion to the 20 SRAM clock pins of both levels | 1.024 to 2.061 ns | 0.425 to 0.853 ns |
| Partition SRAMs ahead of their earliest read register | 0.178 to 0.187 ns | 0.068 to 0.072 ns |
| Latest insertion, `clk_core`, every flop and SRAM of both levels (11,925 sinks) | 2.320 ns | 0.957 ns |
| Skew over all `clk_core` sinks of both levels (planned at 0.5 ns) | 0.332 ns | 0.142 ns |
| Gated against free flops, mean arrival, partition / top | -0.001 / +0.005 ns | |
| Hold buffers, share of cell area, partition / top | 0.61% / 0.51% | |
| Clock gates; gated share of flops, partition / top | 8, 64.0%; 51, 89.1% | |

Power by group, from sign-off's power reports (`make power-table`, R11 at
160 MHz against R9 at 137 MHz, both over the same cycles):

| Group | Partition, 1.3 | Partition, 2.0 | Top's own, 1.3 | Top's own, 2.0 |
|---|---|---|---|---|
| Registers | 7.25 mW | 8.65 mW | 3.09 mW | 3.48 mW |
| Clock network | 2.43 mW | 2.83 mW | 2.22 mW | 2.52 mW |
| Logic | 3.64 mW | 4.51 mW | 1.80 mW | 2.30 mW |
| SRAMs | 2.73 mW | 3.19 mW | 1.53 mW | 1.91 mW |
| Level | 16.05 mW | 19.19 mW | 8.65 mW | 10.21 mW |

At 160/137 of the clock the same cycles cost 16.8% more power. The
partition's logic and registers rose by more: repair buffers for 6.25 ns
and the 21 registers at the SRAM pins.

Closed in release 2.0: `clk_core` at 6.25 ns at both levels with every
`set_max_delay` at 6.25 ns; the partition's port budgets derived again from
flat timing, with a minimum for hold, and checked on every layout (`make
port-budgets`); the partition's SRAM inputs from registers at the pins and
its SRAM clocks set early, shown in the clock report; the setup goals of
+0.10 ns and +0.25 ns, the partition's power goal of 19.3 mW and the
block's of 90 mW at 160 MHz; case files for both grades; the routed
pictures with their wires; the register ranking on 2.0's RTL
(`runs/ranking/`). Release 1.3 closed the clock gates, the drawn
trunk and the SRAM registers at their pins; release 1.2.1 the sticky fade
flag; release 1.2 the `REVISION` register and the spare cells; release
1.1.1 the partition's own testbench; release 1.1 the loop gains, the step
response check, the test-mode reset unload and the cell ceilings.

The RTL of release 2.0 is frozen at commit a858bae (the SRAM input
registers and `REVISION` 0x2000): the first full pass of both levels (S25)
was clean of function faults, and the RTL has not changed since. The two
testbenches are locked and unchanged.

Open points:

- The top's three mutant survivors change no port in functional mode:
  the weight engine's `operand_b` and `power` without their reset, which
  `make reset-unload-mutants` catches at gate level, and the held value of
  its `no_channel` flag inverted, which every pass of the engine
  overwrites before the update reads it (doc/verification.rst). Sign-off's
  proof does not finish on the whole top.
- The partition's setup slack is +0.107 ns against its goal of +0.10 ns;
  OpenSTA on the flow's own parasitics reads +0.082 ns on the same path
  (`delay_offset` to the read enable register at the SRAM pins).
- The 160 MHz case files differ from release 1.3's wherever a register or
  decoder port transfer lands on another core cycle, and in release 2.0's
  stimulus: `loops` takes other noise seeds for channels 2 and 3 at
  6.25 ns, where release 1.3's seeds drive neither frequency word to an
  NCO limit, and `bursts` resets the core a second time and restarts the
  channels with the offsets reversed. Without these the 6.25 ns files let
  two mutants through (R10). `tests/cases_137` keeps release 1.3's
  stimulus and carries the cycle-for-cycle comparison. At 6.25 ns no
  register write can land 13,698 cycles after a read, so the fade-flag
  scenario's later clear lands 13,696 cycles after it.
- The top's two SRAMs are not clocked early: their reads are on `clk_dec`
  with more than 0.9 ns to spare. The partition's write data comes from the
  input and first staging registers, which also feed the short delays, and
  is not registered at the pins.
- The plan's table of paths that would miss at 6.25 ns took release 1.3's
  slacks less 1.05 ns. A layout repaired at 6.25 ns met the carrier loop,
  the weight products and the gate enables within their stages, so no
  logic was restructured; what changed were the budgets, the SRAM clocks
  and the SRAM input registers (run record).
- The flow's own setup figure of the top reads -0.43 ns: a path from
  `scan_en` to `clk_dec` flops in the flow's mode, which no sign-off mode
  times.
- Carried from release 1.3: the top's own sinks hang from the tree
  builder's tree, not from taps of the H; the gate groups are kept in
  regions only during placement; the partition's mutant survivors in the
  loop filter's enable and the registers without reset; the 1.2.1
  weaknesses of the fade-flag scenarios; static IR; the top's Liberty
  models drop the crossing bounds, and the written SDCs take their budgets
  from internal registers (integration notes).

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, pipeline and timing of both levels |
| [doc/interface.rst](doc/interface.rst) | ports, registers and what happens where requests meet |
| [doc/verification.rst](doc/verification.rst) | signal generator, case files, both testbenches and their runs, mutant survivors |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | the integrator's guide: views, pins, supply, clocks, resets, scan, budgets, exceptions, power |
| [doc/release-notes.rst](doc/release-notes.rst) | releases 2.0, 1.3, 1.2.1, 1.2, 1.1.1, 1.1 and 1.0: changes, figures against every target, limitations |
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
| `make ci` | the test command: lock, design and testbench checks with coverage and mutants at both levels, the partition testbench's bad-input check, a four-state run, the system runs at 7.3 ns on the 137 MHz case files with their fault, the alignment buffer's co-simulation against release 1.3's with its fault and mutants, the partition's flow through placement with its own failure checks, equivalence of the placed netlist with the RTL, early constraint checks of both levels, and the floorplan check |
| `make cases` | runs the reference model and writes both testbenches' case and run files, the top's at 6.25 ns (`tests/cases`) and at 7.30 ns (`tests/cases_137`) |
| `make bench-137`, `make bench-137-fault` | the system testbench's twelve runs at 7.3 ns on `tests/cases_137`, and a copy expecting release 1.3's `REVISION` that must fail |
| `make align-equivalence`, `align-equivalence-fault`, `align-mutants` | the alignment buffer against release 1.3's, every SRAM pin and output in every cycle of a random run, and copies that must fail |
| `make port-budgets`, `make path-classes` | the time outside every partition port in flat timing against its budget, and the worst setup path of each class at both levels |
| `make bench` | the system testbench on the RTL through `signoff` |
| `make function-channel`, `make bench-channel-fault` | the partition testbench's design, bench, coverage and mutant checks, and its run on a file with one flipped expected bit |
| `make place-mrc_channel`, `make place-mrc_top` | synthesis and layout through placement, spare cells included |
| `make layouts` | both levels from RTL to GDS, with the partition's timing views |
| `make four-state` | one testbench run in the four-state simulator, from X |
| `make images-routed`, `make images-spares`, `make image-clock-trunk` | layout pictures of both routed levels in `doc/images/`, with all spare cells highlighted, or with the top's drawn clock trunk |
| `make frozen-start` | release 1.3's layouts from commit 1e723f0 in `build/release-1.3/`, checked against `flow/release-1.3.md5` (that build makes release 1.2.1 and the earlier ones in turn) |
| `make signoff` | every level of both products from a clean checkout to GDS, `signoff --release` at each level and the project's own checks, the base first |
| `PRODUCT=deep` | after any product-wide target (`layouts`, `signoff`, `check-floorplan`), the deep-alignment derivative's levels `mrc_channel_deep` and `mrc_top_deep` in place of the base's (flow/README.rst) |
| `make check-outline` | both floorplans against release 1.3's final DEFs: outline, pin shapes and pin order |
| `make reset-unload` | the test-mode reset-state unload through every scan chain of both levels (`reset-unload-mutants` for the reset survivors) |
| `make spare-distance`, `make spare-plans` | the distance from every logic cell to the nearest free spare of each type, and new spare plans from the placed levels |
| `make mutant-equivalence` | the exhaustive check of the partition's equivalent survivor, and its fault |
| `make handoff` | the hand-off views in `build/handoff/`, then `make check-views` checks each against its source |
| `make exception-report` | every timing exception of both levels, failing on a same-clock register path under one |
| `make pin-map`, `make power-sources` | the pin-side picture and the top's supply feed points, from the routed top |

Make `build/` a link to a folder outside the checkout if you want results to
outlive it. Each stage runs again only when the content of its inputs
changes.
