Kebnekaise-MRC verification
===========================

The top-level testbench (tb/mrc_tb.sv) drives the combiner from a signal
generator of its own, which the reference model (model/) repeats exactly.
The model writes, for each run, a parameter file and a file of expected
values into tests/cases/, and the testbench compares the decoder stream and
every register read with them. Both follow the definitions on this page.

Clocks and time
---------------

Every clock starts low at time 0. ``clk_core`` has its rising edges at
3.65 + 7.30 k ns, ``clk_dec`` at 5 + 10 k ns and ``clk_reg`` at 20 + 40 k ns.
Bench cycle t is the ``clk_core`` cycle that starts at rising edge t. The
testbench changes its inputs only on falling edges of the input's clock: the
ADC inputs of cycle t are driven at 7.30 (t + 1) ns and captured at rising
edge t + 1. An event "at cycle t" takes effect at 7.30 (t + 1) ns.

Signal generator
----------------

One generator is shared by the four channels. It uses xorshift32: with a
32-bit state x, one step is ``x ^= x << 13; x ^= x >> 17; x ^= x << 5``.

Symbols. Symbol i (i = 0, 1, ...) takes the two low bits of the symbol state
after its step i + 1, starting from the run's symbol seed: bit 1 set gives
dI = -1, bit 0 set gives dQ = -1, else +1.

Waveform. The transmitted sample m (m >= 0) is, in units of the channel
amplitude: for m = 2i the symbol d_i; for m = 2i + 1 the symbol d_i when the
shape is 0 (rectangular), and (d_i + d_(i+1)) / 2 when the shape is 1 (shaped,
so the transition sample is 0 where neighbours differ). For m < 0 it is 0.

Channel k at cycle t. With m = t - delay_k and amplitude A_k (in ADC codes,
even), the clean sample is (sI, sQ) = A_k x waveform(m), or 0 while
fade_start_k <= t < fade_end_k. It is turned by the phase
ph = (phase0_k + t x freq_k) mod 2^32 with the sine and cosine of the
specification's table (Q1.10, c and s):

    rI = round_10(sI c - sQ s),   rQ = round_10(sI s + sQ c)

Noise. Channel k has its own xorshift32 state, stepped twice per cycle
whether or not the sample is valid. The first step gives nI and the second
nQ: take the top byte of the state as a signed 8-bit u, then n = (u x
noise_k) >>> 7.

ADC. I and Q are rI + nI and rQ + nQ clamped to -128 .. 127. The sample is
invalid (``adc_valid`` = 0, I and Q driven as the clamped values) when
burst_period_k > 0, t >= burst_start_k and
(t - burst_start_k) mod burst_period_k < burst_length_k.

Decoder ready. In mode 0 ``dec_ready`` is always 1. In mode 1 it is bit 0 of
a xorshift32 state (seed ``ready_seed``) stepped once at every falling edge
of ``clk_dec``, OR-ed with bit 1 so that it is high three quarters of the time.

Parameter file
--------------

``tests/cases/NAME.par`` holds one 32-bit hex word a line, read with
``$readmemh``:

=========  ==============================================================
Words      Content
=========  ==============================================================
0          run length in cycles
1          symbol seed
2          shape (0 or 1)
3          ``dec_ready`` mode
4          ``ready_seed``
5          number of events E
8 + 16 k   channel k: delay, amplitude, phase0, freq, noise, noise seed,
           burst_start, burst_length, burst_period, fade_start, fade_end
           (11 words, then 5 unused)
72 + 4 e   event e: cycle, kind, address, data
=========  ==============================================================

Event kinds: 1 register write, 2 register read (the result is checked), 3
assert ``rst_core_n``, 4 release it, 5 and 6 the same for ``rst_dec_n``, 7 and
8 for ``rst_reg_n``. All three resets are asserted at time 0 and released by
events. A register event starts at the first ``clk_reg`` falling edge at or
after its time, once the previous transfer has ended. The host raises
``reg_req`` with its fields on a falling edge, looks at ``reg_ack`` on each
falling edge, takes ``reg_rdata`` and lowers ``reg_req`` on the falling edge
where it sees ``reg_ack`` high, and ends the transfer on the falling edge
where it sees ``reg_ack`` low, and may start the next transfer on that same
edge. A reset of ``rst_core_n`` or ``rst_reg_n`` seen low at a falling edge
before ``reg_ack`` was seen high interrupts the transfer: the host lowers
``reg_req`` and raises it again with the same fields at the first falling
edge where both resets are high. A reset after ``reg_ack`` was seen high
changes nothing, and a read is counted once. No reset event falls on a
``clk_reg`` falling edge.

A run of N cycles ends at rising edge N (3.65 + 7.30 N ns). Decoder words are
counted at ``clk_dec`` rising edges before that time, and every register read
must have completed by then. Before the first falling edge the ADC inputs are
0 with ``adc_valid`` at 0, and ``dec_ready`` is 1 in mode 0 and 0 in mode 1.
Cycle t uses the noise states after steps 2t + 1 and 2t + 2.

Expected file
-------------

``tests/cases/NAME.exp`` holds one hex word a line: the number of decoder
words W, their CRC-32 (IEEE, over the 32-bit words, least significant byte
first), the number of register reads R, the R read values in order, the
number of checked words K, then K pairs of word index and word. The
testbench compares all of it and prints ``BENCH PASS`` as its last line when
everything matches.
