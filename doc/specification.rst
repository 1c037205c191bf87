Kebnekaise-MRC specification
============================

Kebnekaise-MRC is the combiner of a satellite laser-link ground station that
receives one optical signal through four telescopes. It takes one 8-bit I/Q
sample per aperture per core cycle, aligns the four channels in time, removes
each channel's carrier phase, weights the channels for maximal-ratio combining
and adds them. The sum is sliced once per symbol (one symbol every two
cycles), the 2-bit decision is fed back to every channel's carrier loop, and
the soft symbol goes to the decoder through a dual-clock buffer.

The block is built in IHP SG13G2 as two levels. The channel partition
``mrc_channel`` is hardened once and placed four times (``u_channel0`` to
``u_channel3``). The top ``mrc_top`` holds the shared logic in a central spine.
Channel 0 is the delay and phase reference. Ports and registers are listed in
the interface description (doc/interface.rst); this document gives the
function, the number formats and the timing that verification needs.

Sizes
-----

======================  ===========  =================  ================  ==============  ===========  ==================================
Level                   Instances    Planned own cells  Synthesized       Placed, routed  Spare cells  SRAMs
======================  ===========  =================  ================  ==============  ===========  ==================================
``mrc_channel``         4            13,000             13,239            16,826          396          2 x RM_IHPSG13_2P_256x32_c2_bm_bist
``mrc_top``             1            20,000             20,998 (16 lags)  27,242          724          2 x RM_IHPSG13_2P_256x32_c2_bm_bist
All                                  72,000             73,954            94,546          2,308        10
======================  ===========  =================  ================  ==============  ===========  ==================================

The first estimates were 17,000 cells for the partition and 13,000 for the
top, 81,000 in all. The synthesized counts are held to ceilings of twice
these estimates, 34,000 and 26,000 cells, because synthesis settings alone
move a count by half. The first synthesis of the full-size RTL (slow corner,
every register kept) gave 12,943 and 20,130, and the planned sizes follow
it. The top has 657 cells more, 597 since its multiplier forms byte by
byte products (see the weight engine) and 60 with release 1.1's gain reset
values, and the partition 3 more with release 1.1's loop filter. Release
1.2's ``REVISION`` register took the top to 20,699: its 16 tie cells are
kept, and the read multiplexer built around them came out 104 cells smaller
than before. Release 1.2.1's fade flag took the synthesized top to 20,822;
in the layout the flag is made from spare cells, so the placed count is
unchanged. Release 1.3's clock gates and their enables took the partition
to 13,186 and the top to 20,988, and its new base layout places 16,380 and
25,671 cells (runs S22, S23 and R9). Release 2.0's registers at the SRAM
pins took the partition to 13,239 and the top to 20,998, and its layout at
6.25 ns places 16,826 and 27,242 cells (runs S26 and R10): the repair for
the faster clock adds buffers and larger cells.

The placed count is every standard-cell instance of the routed level except
fill, decap and tap cells and the spare cells: logic, flops, clock and
repair buffers, tie cells and the top's 387 antenna diodes. Sign-off's
``placed_cells`` counts the spares too (17,222 for the partition and
27,966 for the top in run R10), and the spare cells are counted apart. The
routed design of release 2.0 holds 4 x 16,826 + 27,242 = 94,546 placed
cells of its own, above the requirements' 81,000, and 2,308 spare cells.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells for fixes in metal and via alone:
33 groups in the partition, so 132 in the four copies, and 59 in the top's
spine. A group holds two ``sg13g2_inv_2``, one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_a22oi_1``, ``sg13g2_xnor2_1`` and ``sg13g2_mux2_1``, one scan flop
with asynchronous reset (``sg13g2_sdfrbpq_1``), and a low and a high tie
cell. Every spare input is on the group's low tie, a spare flop's clock
and reset included, every output drives a net with no load, and free spare
flops are on no scan chain. Release 1.2.1 uses seven spares of the top and
one opposite revision tie for the fade flag (integration notes, Changes in
release 1.2.1). The groups stand on a 160 um grid, with more groups
beside the SRAMs and at the edges and in the densest logic in the
partition, and over every point of the rows at the top: 2.4% of the
partition's own cells and 2.6% of the top's, with the plans written again
from release 2.0's placement. Every logic cell lies within
200 um (Manhattan) of a spare of each type, which a fix can cross twice in
about 0.56 ns at the slow corner. The top also holds the opposite tie cell
of each ``REVISION`` bit beside it. A metal-only change connects a spare by
moving existing pins onto existing nets (integration notes, Spare cells).

The correlator lag count ``CORRELATOR_LAGS`` (written L below) is the sizing
parameter of the top. It is accepted from 16 to 48 and changes the
acquisition time and not the throughput. Each lag costs about 220 cells at
synthesis, and the top's other logic about 17,200 (the weight engine's
32 x 32 multiplier alone about 6,000). Since 16 lags already place more than
81,000 cells, and every further lag adds to that, the design uses 16 lags,
the accepted count nearest the requirements' size. The top's synthesized
count stays 20% under its ceiling of 26,000.

Clocks, resets and modes
------------------------

=============  ==========  ======================================================
Clock          Period      Logic
=============  ==========  ======================================================
``clk_core``   6.25 ns     every datapath at both levels, weight engine, register file
``clk_dec``    10.0 ns     read side of the output buffer, decoder port
``clk_reg``    40.0 ns     register port protocol
=============  ==========  ======================================================

The block is closed with ``clk_core`` at 6.25 ns (160 MHz) and runs at any
period from there to 7.30 ns (137 MHz), the core clock of releases 1.0 to
1.3, with the same behaviour in every core cycle. The alignment buffer's
1,024 samples and the 10-bit offset then cover less time at the faster
clock, so a station whose apertures differ by more than 6.40 us runs the
block at 137 MHz.

================================================  ==============  ==============
Figure                                            137 MHz         160 MHz
================================================  ==============  ==============
Samples per aperture                              137 MS/s        160 MS/s
Soft symbols, one word each at the decoder port   68.5 M/s        80 M/s
Share of the decoder port's 100 MHz cycles        68.5%           80%
Alignment range, 1,024 samples                    7.47 us         6.40 us
Carrier loop, 13 cycles                           94.9 ns         81.3 ns
Weight update, every 13,700 cycles                100 us          85.6 us
================================================  ==============  ==============

The three clocks are asynchronous to each other. Each has an active-low reset
port (``rst_core_n``, ``rst_dec_n``, ``rst_reg_n``) that is asserted
asynchronously and released through a two-stage reset synchronizer in its own
domain. The partitions receive the top's synchronized core reset on ``rst_n``,
so all five core-domain blocks leave reset in the same cycle. Every flip-flop
has an asynchronous reset, except the register port's 25 access-field flops
(write flag, address and write data), which load only when the port takes a
request (section Register port).

Each reset must be held low for at least 200 ns (five ``clk_reg`` cycles). That
is long enough for the slowest clock to see it through its synchronizer and
for the other domains to see it through theirs.

In the rest of this document cycle 0 is the first ``clk_core`` cycle in which
the core logic is out of reset, and a value "at cycle n" is the content of a
register during cycle n.

Two modes are signed off. In ``func`` the inputs ``test_mode`` and ``scan_en``
are 0. In ``shift`` every clock runs at 40 ns, ``test_mode`` is 1 and
``scan_en`` is free. With ``test_mode`` at 1 each reset synchronizer passes its
reset port straight through. Scan is full: every flip-flop is a mux-D scan flop
except the first stage of each synchronizer. The partition has four chains and
the top twenty (the partitions' sixteen and four of its own). Clock gates take
their test enable from ``scan_en``.

Timing
------

Partition boundary budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition port has a budget: the time outside the partition, counted
from the mean clock arrival at the partition's registers, that the path
takes at the top (the top's register, its wires and buffers and the skew
between the top's tree and the partition's). The partition is closed with
its budgets, and the top with the partition's timing views, which hold the
inside. The budgets for 6.25 ns come from flat timing of a trial layout of
release 1.3's RTL at 6.25 ns: the latest arrival of each port group at the
slow corner, plus 0.3 ns for the new top layout, rounded up to 0.1 ns. The
ADC inputs take the top's port budget of 3.3 ns and the top's wires to the
partition, and keep release 1.3's 4.4 ns. The scan ports take half the
period at the top, and keep 4.4 ns in ``func``. ``stat`` took 3.65 ns in
the trial and 4.32 ns on release 2.0's first top layout, whose statistics
gates sit farther from the partitions, and its budget comes from the
second figure. The held and decision
inputs are ``weight``, ``decision``, ``decision_valid``, ``delay_offset``,
``stat_sel``, ``loop_kp``, ``loop_ki`` and ``loop_enable``.

================================================  ===========  ===========  ===========  ===========
Ports                                             Trial,       Budget       Release 2.0  Earliest,
                                                  latest                    latest       fast
================================================  ===========  ===========  ===========  ===========
``adc_i``, ``adc_q``, ``adc_valid``               4.31 ns      4.4 ns       4.24 ns      0.01 ns
``rst_n``                                         3.08 ns      3.4 ns       2.54 ns      0.40 ns
Held and decision inputs                          2.79 ns      3.1 ns       2.81 ns      0.08 ns
``stat``                                          4.32 ns      4.7 ns       3.83 ns      0.09 ns
``wsample``, ``wsample_valid``                    1.54 ns      1.9 ns       1.55 ns      0.09 ns
``scan_in``, ``scan_out`` in ``func``             3.97 ns      4.4 ns       4.18 ns      0.00 ns
================================================  ===========  ===========  ===========  ===========

The minimum delay outside, for hold, is 0 ns at every port but the ADC and
scan inputs, which run from the top's ports straight to the partition's
pins and reach them about when the partition's registers see the clock
edge: they take -0.1 ns. The earliest arrival outside at the fast corner
lies above the minimum at every port (last column). ``make port-budgets``
measures both columns of release 2.0 (run R10) in flat timing of the routed levels
and fails where a port takes more than its budget or comes earlier than its
minimum.

SRAM clocks
~~~~~~~~~~~

An SRAM read takes 5.25 to 5.45 ns from the clock pin to ``B_DOUT`` at the
slow corner, up to 5.72 ns with the 5% late derate, and the read register
needs about 0.32 ns of setup. At 6.25 ns the read path therefore gains
only by clocking the SRAM earlier than its read registers. Each partition
SRAM's clock pins hang on a buffer of their own, driven from the net of the
clock tree that brings them 0.15 ns ahead of the earliest of their read
registers (planned 0.10 to 0.20 ns at the slow corner), and the clock report
gives the offset of every copy. The SRAM's input paths give up the same
time, so they come straight from registers beside the pins (Delay-alignment
buffer). The top's two SRAMs are read on ``clk_dec`` at 10 ns with more than
0.9 ns to spare and are written on ``clk_core`` from registers beside their
pins, so their clocks are not moved (offset 0).

Number formats
--------------

All values are two's complement unless marked unsigned. Qm.f is a number with
m integer bits (sign included) and f fractional bits.

==========================  ======  ========  ==========================================
Quantity                    Bits    Format    Value
==========================  ======  ========  ==========================================
ADC sample I, Q             8       Q1.7      code / 128
Rotated sample y            12      Q2.10     code / 1,024
``weight`` I, Q             12      Q2.10     code / 1,024 (1.0 is 1,024)
``wsample`` I, Q            12      Q2.10     code / 1,024
Sine, cosine                11      Q1.10     code / 1,024
Phase error e               13      Q3.10     code / 1,024
``loop_kp``, ``loop_ki``    16      UQ0.16    code / 65,536 (unsigned)
Loop filter, integrator     32      Q16.16    code / 65,536
Window sums, ``stat``       32      Q16.16    code / 65,536
NCO phase                   32      UQ0.32    turns x 2^32
NCO frequency word          32      Q0.32     turns per cycle x 2^32
Combined sum                14      Q4.10     code / 1,024
Soft symbol I, Q            16      Q6.10     code / 1,024 (the combined sum, sign-extended)
==========================  ======  ========  ==========================================

In ``weight``, ``wsample`` and the soft symbol, I is the upper half: I in bits
23:12 and Q in 11:0, and I in bits 31:16 and Q in 15:0 of ``dec_data``. The
loop filter and the window sums use the 32-bit format with 16 fractional bits
of the reference thesis (*Design of a coarse-grained reconfigurable array for
control engineering*, section 3.2.4). A decision d has ``decision[1]`` set
when the combined I is negative and ``decision[0]`` set when the combined Q
is negative, and stands for d = dI + j dQ with dI, dQ in {+1, -1}. A sum of
exactly 0 gives +1.

Operators below: ``>>>`` is an arithmetic shift right (rounds toward minus
infinity), ``sat_n(x)`` clamps x to the n-bit signed range, and
``round_k(x)`` is ``(x + 2^(k-1)) >>> k``.

Channel partition
-----------------

Input register
~~~~~~~~~~~~~~

The partition registers ``adc_i``, ``adc_q`` and ``adc_valid`` every cycle.
The valid flag travels in band. An invalid sample is stored as I = -128,
Q = 0, and a valid sample with I = -128 is stored with I = -127. Write x[n]
for the stored sample at cycle n. Before cycle 1 the input register holds the
invalid sample.

Delay-alignment buffer
~~~~~~~~~~~~~~~~~~~~~~

The buffer holds the last 1,024 samples in two banks of 256 x 32 two-port
SRAM, two samples a word (the older sample in bits 31:16). Sample index k is
kept in word (k >> 1) mod 512, whose bit 8 selects the bank. Port A writes one
word every two cycles, and port B reads one word a cycle. The read data is
registered at the macro pins, and every SRAM input comes straight from a
register: the write enables, write address, read enables and read address
from registers beside the pins that are loaded one cycle ahead (from the
next write index, the next fill state and ``delay_offset``, which the offset
register takes in the next cycle), so that they hold in every cycle what
the index arithmetic gives for that cycle. The write address register is a
copy of the write index's bits 8:1, which also feed the read range logic.
The write data comes from the input register and the first staging
register.

The delay offset ``delay_offset`` is registered at the partition's input. With
off[n] that register at cycle n, the buffer output at cycle n + 3 is

    a[n + 3] = x[n - off[n]]

so the delay from the input register to the buffer output is off + 3 cycles
and every offset from 0 to 1,023 gives its own delay. Samples too young to
have been written to the SRAM (offsets 0 to 3) are taken from staging
registers, so that the two ports never address the same word in one cycle. A
change of offset moves the read at once. A fill counter counts the samples
written since reset. A read of a sample older than the first sample after
reset returns the invalid sample, so that no unknown or stale value reaches
the rest of the channel. From the buffer output on, the valid flag is a
separate bit and an invalid sample is carried as I = Q = 0.

Carrier rotator
~~~~~~~~~~~~~~~

The numerically controlled oscillator (NCO) keeps a 32-bit phase p, which is
advanced every cycle by the frequency word f:

    p[n + 1] = (p[n] + f[n]) mod 2^32,   f[n] = sat_32(u[n] << 8)

where u is the loop-filter output. The shift by 8 lets the Q16.16 filter
output reach about 0.54 MHz per unit and 1.5 MHz through the proportional
path at the largest error.

The sine table stores 256 unsigned 10-bit values

    T[i] = round(1023 x sin(2 pi (i + 0.5) / 1024)),   i = 0 .. 255

and gives 1,024 points of a full wave. With q = p[31:22] and s = q[7:0]:

=========  ===================
q[9:8]     sin(q)
=========  ===================
0          +T[s]
1          +T[255 - s]
2          -T[s]
3          -T[255 - s]
=========  ===================

and cos(q) = sin((q + 256) mod 1024). The table output is registered.

The rotator removes the carrier phase from the buffer output a = (aI, aQ):

    pI = aI c + aQ s,   pQ = aQ c - aI s,   yI = round_7(pI),   yQ = round_7(pQ)

with c = cos, s = sin of the phase. The four products are registered, then
summed and rounded into y. The pipeline pairs the sample and the phase of one
cycle:

    y[n + 3] = rotate(a[n], p[n]),   yvalid[n + 3] = avalid[n]

Phase detector
~~~~~~~~~~~~~~

The decision input register holds ``decision`` and ``decision_valid``, and a
six-deep line keeps the rotated samples. At cycle n the register holds the
decision d of the symbol whose rotated sample was y[n - 6]. The phase error is

    e[n + 1] = Im(y[n - 6] conj(d)) = yQ dI - yI dQ

when ``decision_valid``, yvalid[n - 6] and ``loop_enable`` (registered) are
all high at cycle n, and e[n + 1] = 0 otherwise.

Loop filter
~~~~~~~~~~~

The proportional-integral filter of the reference thesis (section 3.2.4),
u = Kp e + Ki sum(e), in 32-bit fixed point with 16 fractional bits:

    P[n + 1] = (kp x e[n]) >>> 10,   I[n + 1] = (ki x e[n]) >>> 10
    acc[n + 1] = sat_32(acc[n] + I[n])
    u[n + 1]   = sat_32(acc[n + 1] + 4 P[n])

with ``loop_kp`` and ``loop_ki`` registered at the input. Because e is 0
while ``loop_enable`` is low, the integrator and the NCO frequency hold. The
integrator is cleared only by reset.

Loop gains
~~~~~~~~~~

The proportional path turns the phase once per symbol by 2 pi kp e / 64
rad, and the integral path changes the frequency by 2 pi ki e / 256 rad per
cycle, with kp and ki the register codes over 65,536 and e in units of
1,024. With a rotated sample of magnitude 0.8 the detector gives about
1.13 per radian of phase error, so per symbol the loop has a proportional
gain Kp = 0.111 kp and an integral gain Ki = 0.055 ki. Its natural
frequency is the square root of Ki and its damping Kp over twice that. The
gain scales with the signal level, because the block has no gain control
ahead of the phase detector.

The loop latency of 13 cycles (6.5 symbols) limits the loop's width. With
a phase margin of at least 45 degrees as the criterion, the widest loop at
a damping of 0.7 has a natural frequency of 0.0356 rad per symbol (388 kHz
at 68.5 Msymbol/s), with its crossover at 0.055 rad per symbol and a gain
margin of 12.9 dB. The proportional path is scaled by 4 in the sum, so that
``LOOP_KP`` reaches that loop at 45% of its range. ``LOOP_KI`` reaches it at
2% of its range and keeps the scale of release 1.0. The figures come from a
linear model of the loop's registers, cycle by cycle, which
``model/loop_design.py`` prints.

==============================  ===========  ===========  =============  ============
Gain pair                       ``LOOP_KP``  ``LOOP_KI``  Natural freq.  Phase margin
==============================  ===========  ===========  =============  ============
Reset values, damping 0.70      0x4000       0x01D1       216 kHz        54 degrees
Widest loop, damping 0.70       0x72D5       0x05D6       388 kHz        45 degrees
==============================  ===========  ===========  =============  ============

The reset pair gives a damping of 0.70 at a natural frequency of 0.0199 rad
per symbol, so the loop settles after a reset without ringing and without
software. Set a wider pair for lasers with a larger linewidth, and a
narrower one when the channel noise dominates the phase noise.

The testbench run ``steps`` checks the loop's response from the reset
gains, and never writes ``LOOP_KP`` or ``LOOP_KI``. It closes the loop of a
channel whose carrier is 30 degrees off (a phase step), and then that of a
channel with a carrier offset of 150 kHz (a frequency step of 13.8 mrad per
symbol), each alone in the combine mask at unity weight. Both channels have
an amplitude of 72 codes, which gives the rotated sample magnitude of 0.8
that the gains assume, and a signal-to-noise ratio of 30 dB. The testbench
takes the phase error of each soft symbol from the nearest QPSK point,
averages it over the 32 symbols centred on each symbol (the 16 before it,
the symbol and the 15 after it) and counts the settling time from the cycle
of the write that closes the loop. An average over the 32 symbols up to each
symbol gives settling times about 15 symbols longer, and the linear model's
figures are not averaged. The table gives the loop response from the
reset gains and the bounds that ``steps`` enforces.

==================================================  ============  =============  ============
Figure                                              Linear model  ``steps``      Bound
==================================================  ============  =============  ============
Phase step, overshoot                               26.1%         25.7%          32%
Phase step, settling within 5% of the step          204 symbols   217.5 symbols  260 symbols
Frequency step, peak error per mrad/symbol of step  25.7 mrad     26.2 mrad      30 mrad
Frequency step, settling within 5% of the peak      183 symbols   283.5 symbols  360 symbols
==================================================  ============  =============  ============

The soft symbol of a sample leaves the decoder port about 19 cycles (10
symbols) after the sample, and this delay is part of the testbench's
settling times. The detector's output follows the sine of the phase error,
so its gain is about 5% lower at the start of the phase step. Without noise
the run gives 25.4%, 216 symbols, 25.6 mrad and 196 symbols.
The noise moves the figures from one seed to the next. Over 100 other pairs
of noise seeds on channels 0 and 1, which ``model/steps_spread.py`` runs in
the reference model, the overshoot ranged from 24.2% to 27.6%, the phase
settling time from 205 to 230 symbols and the peak from 24.9 to 26.3 mrad
per mrad/symbol of step. The response to the frequency step undershoots by
4.7% of its peak, just inside the band, so the noise decides whether it
settles before that lobe (about 190 symbols) or after it (up to 322 symbols
in 98 of the draws). The bound of 360 symbols is met by the run's own seeds
(283.5 symbols) but not by every draw. In 2 of the 100 a noise excursion of
the average (17.5 and 19.0 mrad, against bands of 17.5 and 17.6 mrad)
crossed the band again long after the response had settled, at 1,448
symbols and in the last symbol of the run, where the centred average
narrows to 16 symbols. With the average over the 32 symbols up to each
symbol, 1 of the 100 exceeded the bound (1,463 symbols). The peak, the
overshoot and the phase settling stayed within their bounds in every draw.
A gain pair with either gain halved or doubled exceeds at least one of the
bounds.

Carrier loop latency
~~~~~~~~~~~~~~~~~~~~

A rotated sample at cycle k reaches its own rotated sample again at cycle
k + 13, through 13 registers:

==  ==========================================  =========
#   Register                                    Level
==  ==========================================  =========
1   decision port register                      partition
2   phase error e                               partition
3   loop-filter products P, I                   partition
4   loop-filter sum u (integrator beside it)    partition
5   NCO phase p                                 partition
6   sine and cosine                             partition
7   rotator products                            partition
8   rotated sample y                            partition
9   weight products                             partition
10  ``wsample`` port register                   partition
11  ``wsample`` input register                  top
12  combined sum                                top
13  decision port register                      top
==  ==========================================  =========

The limit is 14 cycles, so one cycle is in reserve. Release 2.0 keeps the
13 registers: its faster clock is met within each stage, since a 14th
register would fail the testbench's latency assertions and shift the phase
margin of release 1.1's widest gains.

Weight multiply
~~~~~~~~~~~~~~~

The rotated sample is multiplied by the registered ``weight`` w = (wI, wQ):

    zI = yI wI - yQ wQ,   zQ = yI wQ + yQ wI
    wsample[n + 2] = (sat_12(round_10(zI)), sat_12(round_10(zQ))),   wsample_valid[n + 2] = yvalid[n]

with y and w of cycle n. The products are registered, then summed into the
``wsample`` port register. An invalid rotated sample is 0, so ``wsample`` is 0
in every cycle in which ``wsample_valid`` is 0.

Accumulators
~~~~~~~~~~~~

On every symbol (a cycle n with ``decision_valid`` registered and yvalid[n-6]
high) the partition adds three terms of the paired sample y = y[n - 6] and
its decision d:

    power   = (yI^2 + yQ^2) >>> 4
    error I = (yI dI + yQ dQ) << 6
    error Q = (yQ dI - yI dQ) << 6

so that each is in Q16.16. The sums use the moving-window structure of the
reference thesis (section 3.2.2, formula 3-2). A block is 2,048 cycles:
block b holds the symbols of the cycles n from 2048 b to 2048 b + 2047, n as
above. At the end of each block its sums enter a ten-deep history, and each
window sum becomes the sum of the last ten blocks, formed as the old window
plus the new block minus the block that leaves:

    W_b = W_(b-1) + B_b - B_(b-10),   with B = 0 before block 0

W_b is formed in cycle 2048 (b + 1) + 3. In that cycle the three window sums
are copied to the snapshot when ``stat_sel`` (registered) is 3. While the
weight engine reads the snapshot, ``stat_sel`` is 0 to 2 and the snapshot
holds, so the three values always come from one window. A ten-block window of
powers is below 2 x 10,240 = 20,480, inside the format.

``stat`` is registered and shows the snapshot chosen by ``stat_sel`` one cycle
earlier: stat[n + 1] = snapshot(sel[n]), with 0 power, 1 error I, 2 error Q
and 3 zero.

Top
---

Input port registers and combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers each partition's ``wsample``, ``wsample_valid`` and ``stat``
(register 11). The combined sum (register 12) adds the registered samples of
the channels in the combine mask that are valid:

    S[n + 1] = sum over k in mask[n] with valid_k[n] of wsample_k[n]

and is valid when at least one channel contributes. A parity bit toggles every
cycle from 0 at cycle 0. The slicer (register 13) loads the signs of S on the
cycles whose parity equals the symbol phase, and then raises
``decision_valid`` for one cycle. It does so whether S is valid or not (a sum
with no contributor is 0 and gives d = 1 + j), so every channel sees a symbol
strobe every two cycles. In the cycle n in which the slicer takes S[n], the
soft symbol S[n] is written into the output buffer when it is valid and
writes are not suppressed.

Sign correlator
~~~~~~~~~~~~~~~

The correlator finds each channel's delay against channel 0. It is one bank
of L complex sign correlators, used by one channel at a time. For a sample v
let sgn(v) be +1 when v >= 0 and -1 otherwise. At each cycle n, with channel
0's registered sample u[n] and channel k's sample v[n], lag j (0 to L-1) forms

    tI = (sgn(vI) sgn(uI[n-j]) + sgn(vQ) sgn(uQ[n-j])) / 2
    tQ = (sgn(vQ) sgn(uI[n-j]) - sgn(vI) sgn(uQ[n-j])) / 2

which is the sign product v conj(u) halved, each part in {-1, 0, +1}. The term
is 0 when either sample is invalid. A step lasts 320 cycles: 64 cycles for
the buffers and the channel 0 line to settle after an offset change, then
four segments of 64 cycles. In each segment the terms of each lag are summed,
and the step's metric of lag j is the sum over its four segments of
abs(sum tI) + abs(sum tQ). Summing magnitudes of 64-sample coherent segments
keeps the peak when the channels differ in carrier frequency.

A sweep of channel k sets its offset to o_m = min(1023, m L + L - 1) in step m
(m = 0 to ceil(1024 / L) - 1) and keeps channel 0 at a fixed offset o_0. A
peak at lag j in step m means that channel k is aligned at offset o_m - j.
The sweep keeps the largest metric and its offset; lags are compared from 0
upward and steps in order, and only a strictly larger metric replaces the one
kept. The channel is found when the largest metric is at least the threshold
register ``CORR_THRESHOLD``. Its relative offset is then r_k = o - o_0.

``CORR_THRESHOLD`` resets to 0x0089 (137). At a lag that holds no alignment
each term is 1, j, -1 or -j with equal chance, and the metric is the sum over
the four segments of the larger magnitude of two independent random walks
(I + Q and I - Q), whose distribution is known exactly. At an even distance
between the two channels the two samples of a symbol give equal terms, which
raises the metric's mean to 50.9 and its deviation to 13.6. With every
lag-step of a sweep bounded by that tail, a sweep without alignment reaches
137 with a chance of at most 4.8e-5 in the base (1,024 lag-steps) and 9.6e-5
in the derivative (2,048), so the nine sweeps of a search find a wrong
channel with a chance below 1e-3. At 100 about 42% of the base's sweeps
would. The aligned lag gives 256 at high SNR, and with the rectangular shape
and random carrier phases a sweep finds the channel in at least 99% of cases
down to 3 dB per channel (3 A^2 / noise^2), the lowest signal-to-noise ratio
for which the acquisition is specified, or 7 dB with the shaped waveform.
``model/threshold_design.py`` computes these figures, checks the tail
against a Monte Carlo of the metric, and rates another value with
``--threshold``.

Weight engine
~~~~~~~~~~~~~

Every 13,700 cycles (85.6 us at 160 MHz, 100 us at 137 MHz), starting at
cycle 12,290, the engine reads all
four channels' snapshots and computes the combining weights with one shared
pipelined 32 x 32 multiplier and one shared divider. The multiplier takes
three cycles: sixteen 8 x 8 byte products, then four 16 x 16 products, then
the 64-bit sum. Call the start cycle c.
It drives ``stat_sel`` to 0, 1 and 2 in cycles c, c + 1 and c + 2 and back
to 3 from c + 3, and takes P, CI and CQ from the input registers in cycles
c + 3, c + 4 and c + 5, together with the combine mask and ``POWER_FLOOR``
of cycle c + 3. The weights are loaded into all four ``weight`` port
registers in cycle c + 1,024. The first update starts at 12,290, so that its
reads meet the end of block 5 (formed in cycle 12,291) and the snapshot rule
is exercised from the first update on.

For each channel k (integers, window codes):

1. sq = CI^2 + CQ^2 and t = sq >> 32.
2. The noise is n = P - ((t x 13107) >> 12), which is P - abs(C)^2 / (2W)
   with W = 10,240 symbols, since abs(d)^2 = 2. It is floored: N = max(n, 64).
3. A channel is active when it is in the combine mask and P >= 4,096 x
   ``POWER_FLOOR``.
4. The magnitude estimate is mag(C) = max(abs(CI), abs(CQ)) +
   (min(abs(CI), abs(CQ)) >> 1).
5. g_k = min(2^32 - 1, (mag(C) << 8) / N) for an active channel, else 0.

G is the largest g_k. When G is 0 no channel is above the power floor and no
weight is loaded. Otherwise each active channel gets

    wI = sign(CI) min(2047, (abs(CI) << 18) / (N G))
    wQ = -sign(CQ) min(2047, (abs(CQ) << 18) / (N G))

which is conj(C) / N scaled by one common factor, so that the strongest
channel has magnitude 1.0 (mag(w) = 1,024). Divisions truncate. An inactive
channel in the mask gets weight 0, and a channel outside the mask gets the
unity weight (1,024, 0), so that its sample still carries its own signal to
the correlator. For a channel with gain h and noise power s^2 the weight is
proportional to conj(h) / s^2.

Acquisition control
~~~~~~~~~~~~~~~~~~~

With ``CONTROL.acq_enable`` at 1 the acquisition controller drives the
offsets, loop enables, combine mask and symbol phase. Writing it from 0 to 1
starts a new acquisition. It runs through these states:

=========  ====================================================================
State      Action
=========  ====================================================================
SEARCH     All loops open, mask empty, unity weights. Pass 0 sweeps channels 1, 2
           and 3 in turn with channel 0 at offset 512. Pass 1 sweeps the channels
           not yet found with channel 0 at 1,023, and pass 2 with channel 0 at 0.
           Pass 0 covers a channel up to 511 samples earlier and 512 later than
           channel 0, and the three passes together every arrangement whose
           spread is at most 1,023.
REBASE     A found channel is kept only if the spread of the kept relative offsets
           (channel 0's is 0) stays within 1,023, in channel order. All four
           offsets are then loaded in one cycle as o_k = r_k - min(r), so that
           the latest channel sits at offset 0 (a channel not found gets 0).
PHASE      After 64 cycles, for 2,048 cycles, sums abs(I) + abs(Q) of channel 0's
           registered valid samples separately for the parity of the cycle in
           which each sample is in the combined sum, and selects the parity with
           the larger sum (0 on a tie) as the symbol phase.
CLOSE      Closes the leading channel's loop and puts it in the mask, waits
           ``SETTLE`` x 16 cycles, then for each other kept channel in order closes
           its loop, waits the settle time, and adds it to the mask.
TRACK      Loads the engine's weights from the third update on, whose window was
           gathered in TRACK. Searches again for each channel not found.
FADE       Entered from TRACK when the engine finds no channel above the power
           floor: all loops held, unity weights, mask empty. At the first update
           that finds a kept channel above the floor the controller returns to
           CLOSE with the strongest such channel (largest P) as the leading channel.
=========  ====================================================================

The leading channel is channel 0 on the first CLOSE. In SEARCH and PHASE the loops are
open and the NCOs keep their frequency.

In TRACK the correlator sweeps each missing channel in turn with the others
in place. A channel found at offset o (spread within 1,023) gets that offset,
then its loop is closed, and after the settle time it joins the mask. When a
round of sweeps finds nothing and a missing channel is above the power
floor, the running channels move between two positions: raised, with the
earliest running channel at offset 1,023, and based, with the latest at
offset 0. While no missing channel is above the floor the rounds repeat
without moving. A move holds every loop, changes every running offset by the
same amount in one cycle, toggles the symbol phase when that amount is odd,
so that the slicer keeps the sample of each symbol that PHASE chose,
suppresses output-buffer writes for 32 cycles while the pipeline refills, and repeats CLOSE with the strongest channel as the
leading channel. Meanwhile the decoder port keeps streaming what the buffer
holds. A move towards raised delays the combined stream, and writes stay
suppressed until it has passed the last symbol written, so no symbol
reaches the decoder port twice. A move towards based advances the stream, and
the symbols in between are lost (section Acquisition timing gives the
counts).

With ``acq_enable`` at 0 the registers ``OFFSET_k``, ``MANUAL`` (mask, loop
enables, symbol phase) and, with ``CONTROL.weight_auto`` at 0, ``WEIGHT_k``
drive the channels directly. When ``weight_auto`` goes from 1 to 0 the
weights return to the ``WEIGHT`` registers' own content (the last value
written, the weights taken when ``acq_enable`` last went from 1 to 0, or
unity after reset). With ``weight_auto`` at 1 the engine loads the
weights in either mode; during acquisition outside TRACK the weights are
unity.

Acquisition timing
~~~~~~~~~~~~~~~~~~

The controller moves on fixed cycles, so that the reference model can follow it exactly.

All cycle numbers below are register contents ("at cycle n" as in the specification). A is the cycle in which the register file's acq_start pulse is high, with CONTROL already holding 1 and the state still IDLE. The state register holds SEARCH from cycle A + 1. The channels take the controller's mask, loop enables and symbol phase in every cycle in which CONTROL.acq_enable is 1, cycle A included, and the controller's mask and loop enables are 0 while it is idle. Whenever acq_enable is 0 in a cycle n, the state is IDLE at n + 1 and any sweep is abandoned. At acq_start the controller clears its mask and loop enables, sets found (STATUS bits 7:4) to 0001 and sets the position to based. Offsets of channels that the controller is not moving keep their values. The controller's symbol phase is 0 from reset and changes only at the end of PHASE and in a move by an odd number of samples.

Offsets. The controller writes the delay_offset port registers directly, so a load decided in cycle n is on the port at n + 1. The loop_enable port register follows the controller's loop register one cycle later, and the combine mask and symbol phase reach the combiner in the cycle they are held (mask[n] of the specification is the controller's mask register at n).

Sweep. A sweep of channel k started in cycle S (start strobe held in S) runs for cycles S + 1 + x, x = 0 .. 320 M + 63, with M = ceil(1024 / L). For x < 320 M, step m = floor(x / 320) and step cycle s = x mod 320. The correlator's sweep offset is o_m in step m and stays at o_(M-1) = 1023 in the tail (x >= 320 M). Channel k's port is loaded with the sweep offset in every cycle S + 1 .. D, so the port holds the offset of x at cycle S + 2 + x. Terms are taken from the input registers at s = 64 .. 319, segment i being s = 64 + 64 i .. 127 + 64 i. The metrics of step m are compared in lag order during cycles s = 1 .. L of step m + 1 (or of the tail). The very first comparison of a sweep always replaces, and later ones only when strictly greater. The sweep ends in D = S + 320 M + 64, in which found (best metric >= CORR_THRESHOLD of cycle D) and the best offset are taken. In SEARCH, channel 0's port is loaded in cycle S with the pass offset (512, 1023, 0), so it holds it from S + 1.

SEARCH. The first sweep starts in A + 1. Each further sweep starts in D + 1 of the one before. Channels are taken in the order of the specification (pass 0: 1, 2, 3; passes 1 and 2: those not yet found, in index order), and a found channel k records r_k = best offset - pass offset. When every channel is found or pass 2 has ended, REBASE starts in D + 1.

REBASE lasts 4 cycles, R to R + 3. Cycles R, R + 1, R + 2 test channels 1, 2, 3 in turn (keep a found channel only if the spread of kept r, channel 0 at 0, stays within 1023). In cycle R + 3 all four ports are loaded (on the ports from R + 4: o_k = r_k - min r for kept channels, 0 for the others), found becomes the kept set, and PHASE starts at R + 4.

PHASE starts at P0 and lasts 2,113 cycles. In cycles P0 + 64 .. P0 + 2111 a valid sample in channel 0's input register at cycle n adds abs(I) + abs(Q) to the sum of parity (n + 1) mod 2, which is the parity of the cycle in which that sample is in the combined sum. In cycle P0 + 2112 the symbol phase becomes 1 if the sum of parity 1 is strictly larger, else 0 (on the combiner from P0 + 2113), and CLOSE starts at P0 + 2113.

CLOSE. With T = 16 x SETTLE, or 1 when SETTLE is 0 (SETTLE read in the cycle before each wait starts), and C0 the first CLOSE cycle: the leading channel's loop and mask bits are set from C0. The other kept channels a, b, ... (index order, leading channel skipped) get their loop bit from C0 + T, C0 + 2T, ... and their mask bit one wait later, from C0 + 2T, C0 + 3T, ... TRACK starts in the cycle in which the last channel joins the mask (C0 + T when the leading channel is the only kept channel). The first CLOSE has channel 0 as its leading channel. A CLOSE after MOVE or FADE takes as leading channel the candidate with the largest P (lowest index on a tie), using the engine's P registers as held two cycles before C0.

TRACK. Engine weights are loaded only at engine updates (port registers from c + 1,024, decided in c + 1,023) in a cycle c + 1,023 whose state is TRACK, whatever weight_auto is, and only from the third update decided in TRACK since its entry on; the weights stay unity from entry until the first such load. The window that an update reads can begin up to 22,531 cycles before c, so the first two updates may still hold sums of cycles before TRACK, when the mask was not full and the loops not closed, and the third begins after the entry whatever SETTLE is. Every update decided in TRACK is tested for G = 0: if an update has G = 0, nothing is loaded and FADE starts at c + 1,024, abandoning any sweep. If channels are missing at entry, a round of sweeps starts in the first TRACK cycle, taking the missing channels in index order. Channel 0's port is not touched. A sweep that finds channel k at offset o loads o into its port in D (on the port from D + 1) and sets its loop and found bits from D + 1; the channel joins the mask at D + 1 + T, and the next sweep starts in that same cycle. After a fruitless sweep the next one starts in D + 1, and the channel keeps the port value the sweep left (1023). A round ends after the sweep of the highest missing channel. If it found something and channels are still missing, the next round starts as above. If it found nothing, MOVE starts in D + 1 when at least one missing channel has P >= 4,096 x POWER_FLOOR at the last engine update (the engine's flags as held in D); otherwise the next round starts in D + 1 without a move, since no sweep can find a channel without signal. With no channel missing, TRACK runs no sweeps.

MOVE starts at V0 and lasts 32 cycles (state code 7). From V0 the loops and the mask are 0 and output-buffer writes are suppressed for cycles V0 .. V0 + 31, and after a move towards raised by a shift s = 1023 - max of 2 or more also through cycle V0 + s. In cycle V0 the controller registers the largest (towards raised) or smallest (towards based) offset of the kept channels, and in V0 + 1 it loads every kept channel's port with o_k + (1023 - max) or o_k - min, on the ports from V0 + 2. When that shift (1023 - max or min) is odd, the symbol phase toggles in V0 + 1 (on the combiner from V0 + 2): every symbol's samples then reach the combined sum one cycle parity later, and the slicer stays on the sample of each symbol that PHASE chose. The position toggles (the first move after REBASE goes to raised). CLOSE starts at V0 + 32 with the kept channels as candidates for the leading channel.

The decoder port across a move. Whatever the parity of the shift, the symbols written after a move are sliced on the same sample of each symbol as before it. A move towards raised delays the combined stream by s samples, and the writes suppressed through V0 + s put the first sample written after the move at least two samples after the last one before it, so no symbol reaches the decoder port twice; with s of 31 or more at most one symbol is lost, and with a smaller s the symbols of the remaining 32 - s suppressed cycles are. A move towards based advances the stream by min samples, so the symbols of those samples and of the 32 suppressed cycles, about (min + 32) / 2, never reach the decoder port. Until the other kept channels rejoin the mask in CLOSE the symbols come from the leading channel alone.

FADE starts with the loops and the mask at 0 and unity weights. In an engine update cycle c + 1,023 in FADE in which at least one kept channel has P >= 4,096 x POWER_FLOOR, with POWER_FLOOR of cycle c + 3 as the engine takes it, CLOSE starts at c + 1,024 with those channels as candidates for the leading channel; otherwise FADE goes on.

STATUS bit 13 (fade) is set by an engine update with G = 0 and cleared by one with G > 0, in either mode, from c + 1,024. STATUS bits 7:4 (found channels) are 0 until the first acquisition, 0001 from acq_start, gain a bit as a sweep finds a channel, become the kept set at the end of REBASE, and hold while ``acq_enable`` is 0. In TRACK the engine's weights are loaded whatever ``weight_auto`` is, because acquisition owns the weights.

The port registers of shared values (``decision``, ``decision_valid``, ``stat_sel``, ``loop_kp``, ``loop_ki``) are one register each that fans out to all four partitions. After reset the weights are (1,024, 0), offsets and loop enables 0, ``stat_sel`` 3, and the gains follow the register file from cycle 1.

Register port
~~~~~~~~~~~~~

The host uses a four-phase request/acknowledge handshake on ``clk_reg``, one
transfer at a time. The registers live in the core domain behind a level
handshake: the port raises a request level to the core, the core performs
the access in one cycle and raises an acknowledge level, and the port then
raises ``reg_ack`` with ``reg_rdata``. ``reg_req`` is taken only while a
synchronized core-ready flag is high, so no transfer is accepted while the
core or the port is in reset. The ``rst_core_n`` port clears the flag's
synchronizer at once, so that the port takes no request, aborts a transfer
in progress and never raises ``reg_ack`` once the core reset is asserted. The
flag rises again only after the core's own running flag has crossed the
synchronizer. Either reset clears both sides of the handshake. The access
fields that the port hands to the core (write flag, address and write data)
have no reset: they load only when the port takes a request and hold until
the next one, so a port reset never changes them while the core may sample
them.

The register map is in the interface description. ``REVISION`` (address
0x0B, read-only) gives the release: bits 15:8 the base-layer revision, 0x21
in release 2.1, and bits 7:0 the metal revision, 0x00, so it reads 0x2100.
Each of its 16 bits comes from a tie cell of its own, with the opposite tie
cell placed beside it, so that a change of metal and via alone can flip a
bit (release 1.2.1 flipped bit 0 of 0x1200 so); the value is
therefore not a constant folded into the read multiplexer. It holds no
state, and a write to it, as to every read-only register, changes nothing.

``STATUS`` bit 14 (``fade_seen``, since release 1.2.1) is one flip-flop in the
register file on the ungated core clock. Its next state is bit 13 of the
current cycle, or its own value unless the cycle writes ``STATUS`` with
bit 14 at 1, so a set wins over a clear. ``rst_core_n`` clears it. Bit 13
changes only at an engine update, every 13,700 cycles, so a fade lasts at
least that long: a clear written within 13,700 cycles of the read that saw
the flag finds any fade that began after the read still on and loses
nothing, while a later clear can lose a fade that began and ended between
the read and the clear.

Output buffer
~~~~~~~~~~~~~

The output buffer is a dual-clock FIFO of 512 x 32 in two 256 x 32 two-port
SRAMs (address bit 8 selects the macro), written on ``clk_core`` once per
symbol and read on ``clk_dec``. Its pointers cross in Gray code through
two-stage synchronizers. The read side prefetches into a registered
``dec_valid``/``dec_ready`` output that streams one word per ``clk_dec`` cycle,
which is needed because 68.5 Msymbol/s into 100 MHz uses more than two thirds
of the read cycles. The buffer holds 514 words before it drops: 512 in the
SRAMs and two in the read side's output registers. A symbol that finds the
buffer full is dropped and counted in ``DROP_COUNT``.

Each side's reset is synchronized into the other, so either reset empties the
whole buffer. ``dec_valid`` stays low, and symbols are dropped and counted,
until both sides are out of reset.

Resets of one domain
--------------------

=================  ==========================================================================
Reset alone        Effect
=================  ==========================================================================
``rst_core_n``     Resets both levels' core logic, the register file to its defaults and the
                   buffer's write side. The read side sees it through a synchronizer, drops
                   ``dec_valid`` and empties. The register port sees it at once, clears its
                   handshake, drops ``reg_ack`` and takes no request until the core is ready
                   again.
``rst_dec_n``      Resets the buffer's read side. The write side sees it, empties the buffer and
                   drops (and counts) symbols until the read side is out of reset.
``rst_reg_n``      Resets the register port. The core side of the handshake sees it and clears
                   its acknowledge. The access fields hold, so a write in progress is
                   performed once with its own address and data or not at all, and one
                   already performed stays performed. The register contents are kept.
=================  ==========================================================================

Clock gates
-----------

A register group whose value is held for most cycles of its level's power
run is clocked through a clock gate, which stops its clock in the cycles in
which no register of the group would change. The gate is the wrapper
``mrc_clock_gate`` (one ``sg13g2_slgcp_1``), its test enable is on
``scan_en``, so that shift clocks every flip-flop, and every enable is ORed
with the domain's reset (``!rst_n``), so that a group takes its reset values
even where the reset starts low and gives no clock edge. No group of fewer
than 8 flip-flops is gated. Gating changes no port value in ``func`` in any
cycle. The registers that change in every tracking cycle are not gated: the
phase detector's error and alignment line, and the loop filter's products,
integrator and control while the loop is closed (the error is e in the
symbol cycle and 0 in the next).

Gates added in release 1.3, in each partition:

=====================================  ===========================================  =====  ==========================================================
Gate                                   Registers                                    Flops  Open in a cycle in which
=====================================  ===========================================  =====  ==========================================================
``u_weight_multiply.u_weight_gate``    ``weight_i``, ``weight_q``                   24     ``weight`` differs from the register
``u_align_buffer.u_offset_gate``       ``offset``                                   10     ``delay_offset`` differs from the register
``u_loop_filter.u_gain_gate``          ``kp``, ``ki``                               32     ``loop_kp`` or ``loop_ki`` differs from its register
``u_loop_filter.u_filter_gate``        ``proportional``, ``integral``,              102    the error is nonzero, or was in either of the two cycles
                                       ``accumulator``, ``control``                        before
``u_accumulators.u_stat_gate``         ``stat``                                     32     the snapshot chosen by ``stat_sel`` differs from ``stat``
=====================================  ===========================================  =====  ==========================================================

A nonzero error at cycle n moves the products at n + 1, the integrator and
control at n + 2 and control once more at n + 3, so the filter's gate stays
open until the error has been 0 for three cycles. While ``loop_enable`` is
low the error is 0, so the filter's gate is closed from the third cycle on.
Two flip-flops on the free clock (``error_history``) hold the error's
nonzero flag for the two cycles.

Gates added in release 1.3, in the top:

=====================================  ============================================  =====  =====================================================
Gate                                   Registers                                     Flops  Open in a cycle in which
=====================================  ============================================  =====  =====================================================
``g_port[k].u_offset_gate``            ``offset_port[k]``, k = 0 to 3                10     its next value differs from the register
``g_port[k].u_weight_gate``            ``weight_port[k]``, k = 0 to 3                24     its next value differs from the register
``u_gain_gate``                        ``loop_kp_port``, ``loop_ki_port``            32     ``LOOP_KP`` or ``LOOP_KI`` differs from its register
``u_combiner.g_stat[k].u_stat_gate``   ``window_stat[k]``, k = 0 to 3                32     partition k's ``stat`` differs from the register
``u_correlator.u_control_gate``        sweep sequencer, best metric and offset       56     a sweep is active or starts
``u_acquisition.u_state_gate``         acquisition state, counters, found set,       159    the controller is in SEARCH, REBASE, PHASE, CLOSE or
                                       offsets and sweep requests                           MOVE; in TRACK with an engine update, a sweep's end or
                                                                                            a join; in FADE with an engine update; at a start, a
                                                                                            sweep request, or a stop outside IDLE
``u_acquisition.u_pair_gate``          first ranking stage (``pair_power``,          70     its next value differs from the register
                                       ``pair_index``, ``pair_valid``)
=====================================  ============================================  =====  =====================================================

The register file, the correlator's lag bank, the weight engine's capture
and datapath registers, the accumulators' window sums and the output
buffer's head and skid registers were gated before release 1.3.

Power
-----

Each level's power is sign-off's power check on the routed level, with the
parasitics, at the typical corner, over the activity of one testbench run
with ``clk_core`` at 6.25 ns. The partition's run is its own testbench's
workload over the whole run (97,971 cycles, 612,325 ns), in which the loop
of the channel under test is open for about the first 65,000 cycles. The
top's run is the system testbench's workload in its last 16,384 cycles
(510,103 to 612,503 ns), all in TRACK, and the top counts each partition
copy at the partition's own figure, so the top's own power is the top's
figure less four times the partition's. Release 1.3 was measured over the
same cycles at 7.30 ns.

==============================================  ================  ================  ================  ================
Figure                                          Target, 160 MHz   Release 2.1.2     Release 2.0       Release 1.3,
                                                                  (R19)                               137 MHz
==============================================  ================  ================  ================  ================
Block power, top with the four partitions       at most 90.0 mW   87.14 mW          86.96 mW          72.85 mW
Partition power                                 at most 19.3 mW   19.10 mW          19.19 mW          16.05 mW
Top's own clock network                         at most 3.5 mW    2.55 mW           2.52 mW           2.22 mW
==============================================  ================  ================  ================  ================

Release 1.3's figures scaled by 160/137 are 85.1, 18.7 and 2.6 mW.
Release 2.0's partition draws 0.45 mW more than that: the buffers and larger cells that
the repair adds for 6.25 ns, and the 21 registers at the SRAM pins, which
are clocked in every cycle. Its setup repair rebuilds no cones of logic
and clones no gates, which took 0.43 mW off (runs S25 and X5). The clock
network is the clock-tree buffers and inverters and the clock gates; the
clock report (doc/verification.rst) sums their power from sign-off's power
report. Release 2.0's figures are from run R10. Release 2.1.2's partition
is release 2.0's layout; its figure is 0.09 mW lower because its workload
run file changed in release 2.1.1, where the decisions that the top feeds
it follow the symbol phase after a move.

Deep-alignment derivative
-------------------------

The repository holds two products built from one RTL and one flow: the base
(``mrc_channel``, ``mrc_top``) and the deep-alignment derivative
(``mrc_channel_deep``, placed four times as ``u_channel0`` to
``u_channel3``, and ``mrc_top_deep``). The derivative holds 2,048 samples per
channel: 12.80 us at 160 MHz and 14.95 us at 137 MHz, against the 7.5 us of
differential path that the station's telescopes need. Everything in the
sections above holds for the derivative except what this section states.

Departures from the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative departs from the requirements by design in two places:

* Item 1 gives each partition two 256 x 32 banks holding 1,024 samples. The
  derivative has two RM_IHPSG13_2P_512x32_c2_bm_bist banks holding 2,048
  samples, two a word.
* Item 4 gives a 10-bit delay offset. The derivative's ``delay_offset`` ports
  and ``OFFSET_K`` fields are 11 bits wide.

Everything else, the carrier loop's 13 cycles and two cycles per symbol
included, is as in the base.

==============================  ==================  ========================================================
Item                            Base                Derivative
==============================  ==================  ========================================================
Samples, two per word           1,024               2,048
Alignment SRAMs per partition   2 x 2P 256 x 32     2 x 2P 512 x 32
Bank select                     sample index bit 9  sample index bit 10
``delay_offset``, ``OFFSET_K``  10 bits             11 bits
Read of a bank                  every cycle         at most every other cycle
``REVISION``                    0x2100              0x3000
Sweep at 16 lags                20,544 cycles       41,024 cycles (256.4 us at 160 MHz, 299.4 us at 137 MHz)
==============================  ==================  ========================================================

Delay-alignment buffer of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample index k is kept in word
(k >> 1) mod 1,024 of the ring, the older sample in bits 31:16; bit 9 of the
word number (bit 10 of k) selects the bank and bits 8:0 are the address.
Port A writes one word every two cycles exactly as in the base. The 512 x 32
macro's read takes 6.56 to 6.70 ns at the slow corner, about 6.9 ns with the
late derate, so port B of a bank is clocked with ``B_MEN`` high at most every
other cycle, and the read data is taken into the read-word register at the
second edge after the read edge, never at the first. A read launched at edge
E must not be overwritten by port A at edge E or E + 1, because the macro has
no conflict handling: every read launches at least two edges before the edge
that overwrites its word.

Let x[n] be the stored sample in the input register at cycle n, counted
from the cycle after reset (x[0] is the invalid sample that the input
register holds then, and has index 0), and off[n] the offset register at
cycle n (``delay_offset`` of cycle n - 1, and 0, its reset value, for
n = 0). The sample due at the buffer output in cycle n + 3 is

    r[n] = n - off[n - 1],    a[n + 3] = x[r[n]]   when served,

so that, with the offset held, the delay from the input register to the
buffer output is off + 3 cycles, as in the base; a change of
``delay_offset`` in cycle m reaches the offset register at m + 1 and the
output from m + 5 (the base: m + 4). The read is addressed one cycle ahead of
the base's: the read for cycle n is launched at the edge that ends cycle
n - 1, from registers loaded at the edge that ends cycle n - 2 with the
index arithmetic of cycle n (the write index two ahead and ``delay_offset``,
which the offset register takes in the next cycle).

Whether the sample is served:

* Offsets 0 to 3 come from the staging registers and are always served.
* A sample older than the first sample after reset (the fill count below
  ``off[n - 1]`` with the ring not yet full) is the invalid sample, as in the
  base.
* Otherwise the sample comes from the SRAM, with word w[n] = r[n] >> 1:

  - r[n] even: the word is read for cycle n, unless the same bank was read
    for cycle n - 1; the sample is then *blocked*.
  - r[n] odd: the sample is served when the sample of cycle n - 1 was served
    from the SRAM, read or reused, from the same word (w[n - 1] = w[n]); no
    read is made. Otherwise, also after a sample from staging or an invalid
    one, it is *missed*.

A blocked or missed sample gives the invalid output at cycle n + 3: I = Q = 0
and valid 0. With the offset held, every even sample is read and every odd
one reuses its word, so every sample is served and each bank is read every
other cycle at most. A change of offset by d moves r by 1 - d: an odd new r
whose word was not served in the cycle before is missed and the next sample
is read; an even new r right after an even one (d odd, the same bank) is
blocked and the next odd sample missed. So a lone change costs at most two
invalid outputs, in cycles m + 5 and m + 6, and from m + 7 on every sample
is served. Changes in consecutive cycles can cost more; the acquisition,
the moves and register writes change an offset alone. The correlator's 64 settle
cycles after each offset change cover them.

At offset 2,047 the word read at the edge ending cycle n - 1 is overwritten
at the earliest at the edge ending cycle n + 2: three edges after the read.
Samples too young for the SRAM (offsets up to 3) come from staging, so the
word read was written at least two edges before its read.

Acquisition of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acquisition is the base's with the range 0 to 2,047:

* a sweep has M = ceil(2,048 / L) = 128 steps of 320 cycles with
  o_m = min(2047, m L + L - 1), and its tail holds 2,047, so it lasts
  320 M + 64 = 41,024 cycles;
* pass 0 holds channel 0 at 1,024, pass 1 at 2,047 and pass 2 at 0, which
  together cover every arrangement whose spread is at most 2,047;
* REBASE keeps a channel while the spread stays within 2,047, TRACK accepts a
  found offset with the spread within 2,047, and a move to raised puts the
  earliest running channel at 2,047 (o_k + (2047 - max)).

Registers and ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``OFFSET_K`` holds bits 10:0 (bits 15:11 read 0), each partition's
``delay_offset`` port is 11 bits wide, and ``REVISION`` reads 0x3000. The
register map, the other ports, the clocks (``clk_core`` 6.25 ns at 160 MHz,
also run at 137 MHz), the modes and the corners are the base's.

Workload and windows of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep over 2,048 offsets takes 41,024 cycles against the base's 20,544,
so the derivative reaches TRACK near cycle 126,400 of the base's workload,
and the base's window would lie inside channel 3's first sweep with no
symbol written. The derivative's workload runs about 151,000 cycles so that
its last 16,384 cycles are all in TRACK: they are its throughput window and
the top's power window. The partition's power run replays the matching
channel over the whole run. Power is compared with release 2.0.1's window
for window, not cycle by cycle.

Verification and sign-off
-------------------------

The Python reference model (model/) is bit-exact at the top's ports and
generates the testbench's expected values. The testbench and its runs are
described in doc/verification.rst.
