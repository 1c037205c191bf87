Kebnekaise-MRC verification
===========================

The top-level testbench (tb/mrc_tb.sv) drives the combiner from a signal
generator of its own, which the reference model (model/) repeats exactly.
The model writes, for each run, a parameter file and a file of expected
values into tests/cases/, and the testbench compares the decoder stream and
every register read with them. Both follow the definitions on this page.
The channel partition has its own testbench at its ports (section Partition
testbench), whose expected outputs come from the same model.

Both testbenches are locked from release 1.2.1 on: sign-off's ``lock``
check compares them with the locked copies, so they don't change. A new
test goes into a new file beside them, which the bench configuration
(``design.json`` or ``designs/mrc_channel.json``) lists. There is one list
of open items, ``signoff/pending``.

Clocks and time
---------------

Every clock starts low at time 0. With a core period P (6.25 ns for the
160 MHz set ``tests/cases``, 7.30 ns for ``tests/cases_137``), ``clk_core``
has its rising edges at P/2 + P k ns, ``clk_dec`` at 5 + 10 k ns and
``clk_reg`` at 20 + 40 k ns. Bench cycle t is the ``clk_core`` cycle that
starts at rising edge t. The testbench changes its inputs only on falling
edges of the input's clock: the ADC inputs of cycle t are driven at
P (t + 1) ns and captured at rising edge t + 1. An event "at cycle t" takes
effect at P (t + 1) ns. The run lengths and times in the tables below are
those at 7.30 ns unless a row says otherwise.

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
Mode 2 takes the AND of the two bits instead, so that ``dec_ready`` is high a
quarter of the time and the buffer fills.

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
changes nothing, and a read is counted once. The host looks at the resets
from the falling edge after the one on which it raised ``reg_req``, so a
transfer may be raised inside a reset. No reset edge falls on an edge of
``clk_dec`` or ``clk_reg`` (section Case table).

A run of N cycles ends at rising edge N (3.65 + 7.30 N ns). Decoder words are
counted at ``clk_dec`` rising edges before that time, and every register read
must have completed by then. Before the first falling edge the ADC inputs are
0 with ``adc_valid`` at 0, and ``dec_ready`` is 1 in mode 0 and 0 in modes 1 and 2.
Cycle t uses the noise states after steps 2t + 1 and 2t + 2.

Expected file
-------------

``tests/cases/NAME.exp`` holds one hex word a line: the number of decoder
words W, their CRC-32 (IEEE, over the 32-bit words, least significant byte
first), the number of register reads R, the R read values in order, the
number of checked words K, then K pairs of word index and word. The
testbench compares all of it and prints ``BENCH PASS`` as its last line when
everything matches.

Case table
----------

The runs are listed in ``tests/cases/cases.py``, whose function ``table``
builds one entry per run for a ``clk_core`` period given in ps. The fields
follow the parameter file: the run length, the seeds, the shape, the
``dec_ready`` mode, the four channels, the events and the indices of the
checked words. ``tests/cases/generate.py`` turns each entry into its ``.par``
and ``.exp`` files, for 6.25 ns unless you give ``--period``. Run ``python3
tests/cases/cases.py`` to list the runs and check the table at both periods
after you edit it.

Everything that a case drives in a core cycle is the same at either period.
Frequencies in Hz are scaled by the 137 MHz clock, so a carrier offset named
in the table is 1.168 times larger at 160 MHz. The period changes the core
cycles on which register transfers and ``dec_ready`` reach the core, the
length and position of every reset, the step of the reset sweeps and the
fade-flag writes of ``reset_reg``, so the two grades need their own files.

A case must keep to these rules, which the check enforces:

* Every reset is held low for at least the specification's 200 ns, rounded
  up to whole core cycles (``reset_cycles``). That is 28 cycles (204 ns) at
  7.30 ns and 32 cycles at 6.25 ns.
* No reset event falls on a cycle t whose reset edge at P (t + 1) meets the
  5 ns grid of ``clk_dec`` and ``clk_reg``, because it would race a
  synchronizer. That is every cycle with (t + 1) mod 50 = 0 at 7.30 ns and
  (t + 1) mod 4 = 0 at 6.25 ns. The function ``pulse`` moves such an edge one
  cycle later.
* The seeds are not 0 and the amplitudes are even.

The standard start releases all three resets at cycle 30, so the core
logic's cycle 0 is bench cycle 32. Events that must meet a cycle of the
design, such as a block end or a weight load, are placed from that point.
Register events are only approximate in time, because a transfer waits for
``clk_reg`` and crosses two synchronizers before the core performs it.

Runs
----

Acquisition runs that reach tracking write ``SETTLE`` = 16 (256 cycles) to
keep the close-in short. Datapath runs use manual mode
(``CONTROL.acq_enable`` at 0) with the rectangular shape, close all four
loops with channel 0 alone in the mask first, and then combine all four. ``steps`` keeps one channel in the mask at
a time and closes its loop at a chosen cycle, so that the soft symbols show
the loop's response. The signal-to-noise ratio of a channel is
3 A^2 / noise^2, the symbol power over the power of the uniform noise.

The acquisition runs are timed for the design's 16 correlator lags. A sweep
then has 64 steps and lasts 20,545 cycles from one start to the next. With
the standard start and ``CONTROL`` written at cycle 100, SEARCH begins at
about cycle 160, so a search that finds every channel in pass 0 reaches
TRACK at about cycle 65,000, and the first weight load in tracking is that of
update 6 (cycle 95,546), the third update decided in TRACK. Update k starts at bench cycle 12,322 + 13,700 k
and loads its weights 1,024 cycles later. You must move the read times and
fades when the lag count changes.

==============  =======  ==========  ===================================================================
Run             Cycles   Review      Purpose and checks
==============  =======  ==========  ===================================================================
``workload``    98,000   1, 14, 15   Four shaped channels spread over 510 samples with unequal gains,
                                     phases, small carrier offsets and noise. Automatic acquisition
                                     with engine weights, then tracking with ``dec_ready`` high.
                                     Channel 0's symbol centres fall on even cycles. Reads STATUS
                                     and the offsets in tracking, the weights after the first update
                                     in tracking (update 4), which leaves them unity, and of update 6,
                                     the first whose window holds tracking alone and the first that
                                     loads them, and expects ``DROP_COUNT`` 0. Prints the
                                     throughput and gives the activity for power.
``carrier``     233,846  4, 15-17    A common 500 kHz carrier offset with up to 3 kHz between
                                     channels, channel 0's centres on odd cycles and loop gains of
                                     its own (``LOOP_KP`` 0x0800, ``LOOP_KI`` 0x0200). In tracking,
                                     before any weight load, all four channels fade for 137,000
                                     cycles (1 ms) from cycle 70,000. The block enters FADE at
                                     update 6 and relocks at update 15. STATUS is read in tracking,
                                     in the fade and after the relock, with the weights after update
                                     16, which stay unity as the first update after the relock.
``search``      171,000  3, 19       Channel 1 is 548 samples later and channel 2 411 samples
                                     earlier than channel 0, so the search needs its second pass.
                                     Channel 3 is faded until cycle 146,000, through all three
                                     passes and the first round of tracking sweeps, so the running
                                     channels move to the raised position, and it joins in the
                                     second round. A write to ``OFFSET_3`` is then ignored, and
                                     acquisition is stopped in tracking. The offsets, mask, loops
                                     and weights must carry over into the registers.
``threshold``   42,000   none        Automatic acquisition, stopped in SEARCH, with the rectangular
                                     shape and noise well below the signal, so that every sign
                                     agrees at the aligned offset and the peak metric is exactly
                                     256 (4 x 64). In pass 0 channel 1 (9 samples later than channel
                                     0) aligns at offset 503 and channel 2 (185 later) at 327, both
                                     at lag 8 of their steps. Channel 1 is 90 degrees behind channel
                                     0, so its quadrature sums are -64, and it must be found with
                                     ``CORR_THRESHOLD`` at 256. Channel 2 is in phase, its
                                     quadrature sums are 0, and it must not be found at 257. STATUS
                                     is read after each sweep (they end at about cycles 20,700 and
                                     41,250), and acquisition is stopped in the third.
``weights``     28,046   1, 2, 7,    Manual mode with engine weights and channels at 20, 10, 0 and
                         18          28 dB, the 0 dB channel also weak in amplitude. At the first
                                     update channel 0 is out of the mask (unity weight) and the 0 dB
                                     channel is under a raised power floor (weight 0). Its reads
                                     meet the end of block 5. The weights of the second update are
                                     the reference for all four channels. A manual weight pair is
                                     written across an earlier block end, a weight write while the
                                     engine owns the weights is ignored, and clearing
                                     ``weight_auto`` hands the weights back to the registers.
``offsets``     9,500    10          Manual mode with offsets 1,023, 1,022, 2 and 1, then all four
                                     one lower, each set aligned to the channel delays.
``bursts``      14,000   5, 6        Manual mode with invalid bursts on channels 1 and 2, seen
                                     through offsets 400 and 800. The core is then reset in traffic
                                     while channel 0 reads 1,000 samples back and restarted at the
                                     same offsets. In release 2.0's stimulus (16,000 cycles) a
                                     second core reset at cycle 13,000 restarts the channels with
                                     the offsets reversed, so channel 3 reads 1,000 samples back
                                     from the restart. This is also the four-state run.
``loops``       16,000   none        Manual mode with the largest loop gains (``LOOP_KP`` and
                                     ``LOOP_KI`` 0xFFFF) on channels 1 to 3, whose samples do not
                                     match the decisions. Their integrators wander until the NCO
                                     frequency word saturates at both ends. Channel 2 sits at the
                                     negative limit from about cycle 3,800 to 11,900 and is in the
                                     mask at a quarter weight, so that an error of one bit in its
                                     frequency word reaches the decoder words. Channel 3 reaches
                                     the positive limit at about cycle 6,500, stays there for most
                                     of the run and joins the mask at a quarter weight at cycle
                                     13,000, after channel 2 has left its limit. At 6.25 ns these
                                     seeds reach neither limit, so release 2.0's stimulus gives
                                     channels 2 and 3 other noise seeds there: channel 2 then sits
                                     at the negative limit in 5,386 cycles between cycles 7,259
                                     and 15,309, and channel 3 at the positive limit in 8,983
                                     cycles from cycle 4,039.
``steps``       7,000    none        Manual mode from the reset loop gains, which are read first
                                     and never written. Channel 0 alone in the mask, 30 degrees off
                                     in carrier phase at 30 dB, has its loop closed at cycle 1,200
                                     (a phase step). At cycle 4,000 the mask moves to channel 1
                                     alone, with a 150 kHz carrier offset, and its loop closes as
                                     its carrier passes phase 0 (a frequency step). The testbench
                                     measures both responses from the soft symbols.
``stalls``      16,000   8, 14       Manual mode with ``dec_ready`` in mode 2, so that the buffer
                                     fills and symbols are dropped. A lone ``rst_dec_n`` and then a
                                     lone ``rst_core_n`` in traffic at the minimum length, each
                                     followed by a read in the first cycle after it ends.
                                     ``DROP_COUNT`` is read, cleared and read again. An unused
                                     address reads 0. After reset it reads ``ID``, ``LAGS`` and
                                     ``REVISION`` (0x2000), writes 0xEDFE to ``REVISION`` and reads
                                     0x2000 again, since the register is read-only.
``reset_reg``   69,775   9           Manual traffic while ``rst_reg_n`` is pulsed at 40 positions,
                                     one core cycle apart, over a write or a read transfer, each
                                     followed by a read-back. The power floor is written above
                                     every channel, so the first update sets the fade bit, which is
                                     read before and after its load. Then ``fade_seen`` (``STATUS``
                                     bit 14). ``rst_core_n`` is released just late enough that the
                                     last cycle of that fade (the load of update 1, whose powers lie
                                     above any floor) is one in which the core performs a write. A
                                     clear written there leaves the flag set. A write of 0xBFFF to
                                     ``STATUS`` changes nothing, and a write of 0x4000 clears the
                                     flag. An empty mask at the captures of updates 2 and 4 gives
                                     two more fades. The first starts and ends between two reads
                                     of ``STATUS`` and shows only in the flag. The second starts
                                     after the read that saw the flag, and a clear performed
                                     within 13,700 cycles of that read, in the fade, leaves the
                                     flag set. A lone ``rst_core_n`` then clears it.
``reset_core``  13,100   8, 9        The same with ``rst_core_n`` at 24 positions two cycles apart,
                                     each followed by a read-back and a restart of the traffic. Then
                                     all three resets together, released at once and in turn.
==============  =======  ==========  ===================================================================

The sweep steps of ``reset_reg`` and ``reset_core`` are the fewest cycles
from 400 on that make up whole ``clk_reg`` cycles (``spacing``), so that each
step meets ``clk_reg`` in the same phase and only the reset moves against the
transfer. That is 400 cycles (73 ``clk_reg`` cycles) at 7.30 ns and 416
cycles (65) at 6.25 ns, where ``reset_core`` runs for 13,484 cycles.

The core performs a register transfer three core edges after the first one
that sees the request, which the port raises at a ``clk_reg`` rising edge.
Transfers are therefore performed only on every fifth or sixth core cycle at
7.30 ns and every sixth or seventh at 6.25 ns. The table's ``performed``
gives that cycle for a transfer raised on an idle port, and ``reset_reg``
places its core release and its later clear with it at either period. The
model performs the fade-flag transfers in these cycles:

=============================================  ==========  ==========
Event                                          7.30 ns     6.25 ns
=============================================  ==========  ==========
``rst_core_n`` released                        cycle 31    cycle 30
Last cycle of the fade that update 1 ends      27,047      27,046
Clear written for that cycle                   27,047      27,046
Read that saw the flag                         54,658      54,656
Later clear                                    68,356      68,352
Cycles from that read to the later clear       13,698      13,696
=============================================  ==========  ==========

At 6.25 ns no transfer can be performed 13,697 to 13,701 cycles after
another, because 2,140 ``clk_reg`` cycles are exactly 13,696 core cycles. The
later clear is therefore made 13,696 cycles after the read, the nearest to
13,698 that stays inside the 13,700-cycle window.

The fade-flag reads of ``reset_reg`` were run on release 1.2's RTL and on
copies of the new RTL with one fault each, in a scratch clone with the new
cases. Each failed at the read below, and the new RTL passes:

==================================  =================================================================
RTL                                 First failing read
==================================  =================================================================
Release 1.2 (830ad93)               ``read 65 of 02 returned 2f00, expected 6f00`` (cycle 16,635);
                                    ``stalls`` reads ``REVISION`` as 1200
Clear wins over set                 ``read 66 of 02 returned 0f00, expected 4f00`` (cycle 27,374)
Clear ignores bit 14                ``read 67 of 02 returned 0f00, expected 4f00`` (cycle 27,473)
Set on either edge of bit 13        ``read 70 of 02 returned 2f00, expected 6f00`` (cycle 68,585)
Set on the rising edge only         read 66, as for a clear that wins
Flag without reset                  ``read 71 of 02 returned 4000, expected 0000`` (cycle 69,024)
==================================  =================================================================

No faulty copy was found that passes the earlier reads and fails only at
the read of the fade seen through the flag alone, so that scenario is not
shown to catch a fault of its own. The clear in the first fade's last cycle
is the only read that tells a clear that wins from a set that wins: a clear
13,700 cycles after the read that saw the flag would be needed for the
scenario of design review case 44 to do so, and register writes land only on the
cycles 13,698, 13,699, 13,704 and 13,705 at 7.30 ns, and 13,696, 13,702 and
13,703 at 6.25 ns. A one-cycle change in the register port's or the engine's
timing would move that clear off the fade's last cycle without any run
failing.

Checks
------

Besides the expected file, the testbench checks these properties, which need
no model. It judges the ports from 100 ns on, after the initial resets have
acted, so that a random start state cannot count as a decoder word or an
acknowledge. Any failure prints ``BENCH FAIL`` with the reason and ends the
run.

==================  ========================================================================
Check               Rule
==================  ========================================================================
Register reads      Each read is compared with the next expected value as it completes.
Checked words       Each checked word is compared as it leaves the decoder port.
Hold                At a ``clk_dec`` edge after one with ``dec_valid`` high and
                    ``dec_ready`` low, with no reset low, ``dec_valid`` is high and
                    ``dec_data`` unchanged.
Reset               ``dec_valid`` is low at a ``clk_dec`` edge when ``rst_dec_n`` was low at
                    this and the previous edge, or ``rst_core_n`` at the last five.
Unknowns            ``dec_valid`` and ``reg_ack`` are never unknown, ``dec_data`` is known
                    while ``dec_valid`` is high and ``reg_rdata`` when it is taken. This
                    matters in the four-state simulator.
Acknowledge         ``reg_ack`` is low at every ``clk_reg`` falling edge outside a transfer,
                    and low again when the host restarts a transfer after a reset.
Watchdog            A transfer fails after 100 ``clk_reg`` cycles without ``reg_ack`` rising,
                    or without it falling after ``reg_req`` fell.
Completion          Every register event has been carried out by the end of the run.
Throughput          In ``workload``, the last 16,384 cycles divided by the decoder words
                    moved in them gives ``FIGURE cycles_per_symbol``, which must be at most
                    2.001.
Loop response       In ``steps``, the angle of each soft symbol from the nearest QPSK point,
                    averaged over 32 symbols, gives the overshoot and settling time of the
                    phase step and the peak and settling time of the frequency step. Each
                    must be within its bound in the specification ("Loop gains").
==================  ========================================================================

The testbench also prints ``FIGURE cycles`` (the run length) in every run,
and ``FIGURE window_from_ns`` and ``FIGURE window_to_ns`` in ``workload`` to
bound the activity window for power. ``steps`` prints the measured phase
step, the frequency step and its four figures as ``FIGURE steps_...``
lines.

The loop response check was seen to fail on a case written for release
1.0's reset gains. A copy of the case table whose ``steps`` writes
``LOOP_KP`` = 0x0200 and ``LOOP_KI`` = 0x0040 at cycle 90 (release 1.0's
pair in today's scale, a damping of 0.06) was written with
``generate.py steps --table COPY --output DIR`` and run with ``+cases=DIR``.
Its words and reads match the model, and the run ends with these lines::

    FIGURE steps_phase_overshoot_pct 87.4
    FIGURE steps_phase_settling_symbols 1400.0
    FIGURE steps_frequency_peak_ratio 43.12
    FIGURE steps_frequency_settling_symbols 1500.0
    BENCH FAIL: phase step overshoot 87.4%, at most 32.0% allowed (steps, cycle 6999)

Neither response settles, so both settling times are the lengths of their
windows. The copy is not kept in the project.

Register-port, acquisition and symbol-phase benches
---------------------------------------------------

Three more benches of each top check outcomes that the locked testbench's
host and stimulus cannot reach. They run beside it as extra benches of the
sign-off configurations, so sign-off's coverage and mutants run them, and
each checks its outcome directly from its own stimulus, without the
model's files. The derivative's benches are the same bodies on
``mrc_top_deep``.

=====================  ===============  ==================================================================
Bench and run          Cycles (base,    Checks
                       derivative)
=====================  ===============  ==================================================================
port reset ``hold``    short            A write raised at or after a core reset and held through it, the
                                        reset's fall swept over the quarter points of ``clk_reg``: it
                                        completes once after the release.
port reset ``retry``   short            A write cut by a core reset at every quarter point, lowered for
                                        one cycle and raised again at once: the retry completes once,
                                        and ``reg_ack`` never rises in the reset or for the cut transfer.
port reset ``read``    short            The same for a read: no acknowledged read returns cleared data.
port reset             short            ``rst_reg_n`` at every quarter point of a write: no other
``port_reset``                          register changes.
port reset             short            A read raised in a core reset released at 40 phases of
``test_mode``                           ``clk_reg``, in mission mode and with ``test_mode`` at 1: the
                                        read is never acknowledged later in test mode, and earlier at
                                        some phase, since the port then releases the core directly.
acquisition            123,871,         Channels 1 to 3 later than channel 0 by 600, 700 and 800 samples
``threshold``          246,732          (twice that in the derivative), ``CORR_THRESHOLD`` at reset:
                                        every channel is found and rebased to its true delay.
acquisition            112,223,         Four aligned channels, data with a mean (-1 - j 44% of the time),
``first_weights``      180,684          ``SETTLE`` = 40: the first weights in tracking combine the
                                        channels, and the decisions after the load are right.
acquisition ``dark``   159,295,         Channel 3 without valid samples: over two rounds of sweeps no
                       302,661          symbol is repeated or lost at the decoder port.
acquisition ``far``    165,861,         Channel 3 out of reach, so the running channels move: no symbol
                       309,228          reaches the decoder port twice, and symbols flow again from 1,100
                                        to 1,900 cycles after each move is seen.
acquisition ``fade``   199,673,         Channel 3 dark, and channels 0 to 2 dark in tracking for three
                       about 300,000    engine periods: the block passes through FADE, closes again and
                                        stays in TRACK with the fade flag clear over two engine updates.
acquisition            113,157,         Channels 1 to 3 at relative offsets +400, -700 and 0 (twice that
``spread``             215,570          in the derivative): every channel is found, REBASE drops channel 2,
                                        which would spread the kept offsets over 1,100 samples, and loads
                                        0, 400, 0 and 0; the move after its fruitless sweep raises the kept
                                        channels by 623, and the stream runs on across it.
symbol phase ``odd``   172,831,         Shaped symbols, channels 1 and 2 later by 100 and 200 samples
                       316,255          (twice that in the derivative), channel 3 noise alone: two moves
                                        by an odd shift. Every word is right before the first move, and
                                        4,000 words in TRACK after each are at least 99.9% right, with no
                                        word twice and the symbol phase toggled.
symbol phase ``even``  172,831,         The same with channel 2 at 201 samples (401), so the shifts are
                       316,255          even and the symbol phase is unchanged.
symbol phase ``join``  168,857,         Channel 3 dark until tracking, then at 600 samples (1,200), which
                       312,165          only the raised position reaches: one odd move, then it joins,
                                        and 4,000 words after it are at least 99.9% right.
symbol phase ``stop``  1,384,649,       The ``odd`` case restarted from reset about ten times, each trial
                       2,623,655        with a write of ``CONTROL`` = 0 raised at another time, bisected in
                       (all trials)     whole nanoseconds to the first stop that leaves the shifted
                                        offsets, which is performed in V0 + 1. Every stop must leave the
                                        old offsets with the old symbol phase or the shifted offsets with
                                        the toggled one, and 4,000 words after ``MANUAL`` is written back
                                        with its own phase are at least 99.9% right.
=====================  ===============  ==================================================================

The acquisition bench maps every decoded word back to its place in the sent
stream through the last 32 decisions, and each run first checks that
mapping on streams with a duplicated word, ten skipped symbols, a jump back
and a wrong decision. ``make register-port`` runs a unit bench of the port
between the top's two reset synchronizers, with both resets swept in 1 ns
steps at five ``clk_core`` phases (10,816 cases). It also checks that the
access fields hold from before the core can see a request until it has
dropped its acknowledge, which the top's ports cannot show in a zero-delay
simulation. On the RTL of release 2.0.1 (commit f5246bb) the runs ``hold``, ``retry``, ``read``,
``threshold``, ``first_weights``, ``dark`` and ``far`` fail, and the unit bench fails 5,019 cases.
``port_reset`` passes there, as a zero-delay simulation cannot show its fault, and ``test_mode`` and
``fade`` test behaviour that release 2.0.1 already had; they were added for the mutant draw of the
derivative's top (section Mutant survivors).

The ``spread`` run derives the pass that finds each channel, the kept set
and every offset from its delays and the range. The found set reads 1111
only for a few cycles of REBASE, far shorter than a ``STATUS`` poll, so
the run reads ``OFFSET_0`` before each poll to follow the passes.
It requires found 1011 as pass 1 begins and SEARCH to end in pass 1, which
the specification allows only with every channel found. After REBASE it
checks the found set and all four offsets, then the mask in TRACK, the
offsets after the first move, the words in TRACK before the move (no
unmapped word, no gap) and the words across it (no repeat, at most one
symbol lost, at most 1 in 1,000 wrong). With REBASE keeping every found
channel (``test_keep`` with ``||`` for its first ``&&``) it fails in both
products, with the offsets 700, 76, 0 and 700 (1,400, 152, 0 and 1,400 in
the derivative)::

    BENCH FAIL: 4 checks failed, first: found 1111 after REBASE, 1011 expected with channel 2 dropped (spread, cycle 82745)

Its weaknesses: it tries one arrangement, so a channel dropped for lying
too early, or channel 1 or 3 dropped, is not tested; the found set after
pass 0 equals the kept set, so that check alone cannot tell them apart;
``OFFSET_2`` reads 0 with the fault too, since the wrongly kept channel 2 is
then the latest; only a move towards raised is run; the derivative loses
exactly the one symbol allowed with some symbol seeds; no engine weights
are judged; and a channel found in one acquisition and not in the next,
whose stale relative offset a faulty REBASE could take into the spread,
is not tested.

The symbol-phase bench drives every channel with amplitude 72 and noise of
-4 to 3 codes, carriers at phase 0 and no offset, so that no noise sample
flips a symbol sample and a wrong word can only come from the transition
sample. Each window is judged by the fraction of right decisions at the
best alignment into the sent stream (searched 64 symbols either side of an
estimate from the arrival time and ``OFFSET_0``) and by the 32-decision
mapping. Each run also checks the parity and direction of every move's
``OFFSET_0`` shift and ``STATUS`` bit 12 across it. On the RTL of commit
fb505e6 (release 2.1) ``odd`` and ``join`` fail in both products: 56.8% and
56.3% right after the first odd move (base), 56.1% and 57.5% (derivative),
with the phase bit unchanged; ``even`` passes there, which shows that the
failure is the shift's parity. After a second odd move the old RTL is right
again, since two odd shifts cancel. The bench does not check the shift's
value (823, 822, 1,647, 1,646 are printed), and the ``join`` run never ends
a round while channel 3 is dark, which the acquisition bench's ``dark`` run
checks. Its weaknesses: the mapping's error count stays 0 where no word
has mapped, and its repeat check is blind there, so the fraction and the
unmapped count carry the verdict; the 20-cycle latency that centres the
alignment search was measured, not derived; and the exact check before the
first move relies on the noise staying within 4 codes.

The ``stop`` run restarts the ``odd`` case from reset for each trial, with
the same clocks, stimulus and register traffic, and holds every poll of
each trial (``clk_reg`` edge, core cycle, ``STATUS``, decoder word count and
checksum) against the first trial's. It moves its stop by stretching one
low phase of ``clk_reg`` by whole nanoseconds. The first trial polls
``STATUS`` through TRACK until it reads MOVE or CLOSE, which brackets the
stop; both ends of the bracket are run and must read the old and the
shifted offsets, and the bracket is halved until its ends are less than
one ``clk_core`` period apart. A request crosses into ``clk_core`` through a
synchronizer, so the cycle in which the core performs the write never falls
as the request comes later and rises by at most one for a step shorter
than a period: the later end is performed in V0 + 1. The earlier end must
read the loop enables 0000, which only a stop from V0 on leaves, so it is
V0. Every trial checks its pair against ``STATUS`` bit 12 read before the
move; every trial that leaves the shifted offsets writes ``MANUAL`` with
the read bit 8, loop enables 0x7 and mask 0x7 and judges 4,000 words; and
one trial a period after V0 + 1 must also leave the shifted offsets. On the
RTL of commit 645753d (release 2.1.1) the trial in V0 + 1 reads
``OFFSET_0`` to ``OFFSET_2`` as 1023, 923 and 823 (2047, 1847 and 1647 in
the derivative) with ``MANUAL`` bit 8 at the phase from before the move, and
56.6% of the words are right after the write-back (55.7% in the derivative),
at 6.25 ns and at 7.30 ns alike; on the mended RTL every trial passes with
100%. The run takes about 13 s (base) and 24 s (derivative) and stands in
an extra-bench block of its own. Its weaknesses: that the performed cycle
rises by at most one per step is a property of the port's structure, not
seen at the ports; on the mended RTL V0 + 1 and V0 + 2 look alike at the
ports, so only the old RTL's wrong pair shows that the trial was V0 + 1;
the comparison with the first trial sees only what the ports show; that no
whole-nanosecond edge falls on a ``clk_core`` edge is shown for 6.25 and
7.30 ns only; words are judged only after stops that leave the shifted
offsets, with one symbol seed; and the run starts acquisition later than
``odd`` does, so that every buffer holds the trial's own samples.

A stop in the cycle before V0 now leaves the mask 0000 with the loop
enables 0111, since MOVE clears the controller's mask in V0, which is the
cycle after that write; release 2.1.1 left 0111 and 0111. A stop during
MOVE ends the write suppression after a move towards raised, so up to
about 350 symbols can reach the decoder port a second time; the ``stop``
run prints this and does not check it, and the specification does not say
what the decoder port shows after a stop.

Partition testbench
-------------------

The channel partition has a testbench of its own (tb/mrc_channel_tb.sv,
module ``mrc_channel_tb``), which is the bench of its design file
``designs/mrc_channel.json``. It drives ``mrc_channel`` at its ports and
compares ``wsample``, ``wsample_valid`` and ``stat`` in every cycle, valid or
not, with the reference model. While ``wsample_valid`` is 0 it also requires
``wsample`` at 0, and while the partition is in reset it requires every
output, ``scan_out`` included, at 0. ``scan_out`` is compared only in reset,
because after layout the chains drive it from their last flops.

Each run replays one channel of a system run. ``model/partition.py``
records the port values that the top model gives that channel in every
cycle, replays them into a fresh partition model with the run's own events
added (an asynchronous reset inside a cycle, a stopped clock, ``test_mode``,
a wind phase) and takes the expected outputs from that replay. ``python3
tests/channel/generate.py`` writes two files per run into tests/channel/
(about 50 s, 7.8 MB in all, against the generator's limit of 8 MB):

=================  ==================================================================
File               Content
=================  ==================================================================
``NAME.cycles``    one 48-bit hex word per cycle: ``adc_i`` (47:40), ``adc_q``
                   (39:32), ``adc_valid`` (31), ``decision_valid`` (30), ``decision``
                   (29:28), ``test_mode`` (27), no rising edge at the cycle's start
                   (26), ``rst_n`` low from a quarter period into the cycle (25),
                   expected ``wsample_valid`` (24) and ``wsample`` (23:0)
``NAME.changes``   run length and change count, then (cycle, field, value) for each
                   change of ``weight``, ``delay_offset``, ``stat_sel``, ``loop_kp``,
                   ``loop_ki``, ``loop_enable`` (fields 1 to 6) and the expected
                   ``stat`` (field 7)
=================  ==================================================================

In each cycle the rising edge comes first, reset and ``test_mode`` change at
a quarter period, the inputs change at the falling edge, and the outputs are
compared at seven eighths of the period. Every run starts four cycles before
its source's cycle 0 with ``rst_n`` asserted, so that nothing is judged
before the reset has acted.

No source run comes near the loop filter's rails, so ``loops_low`` goes on
after its source ends with a stimulus of the partition's own. The events
``wind_down`` and ``wind_up`` replace the port values of their cycles, and
extend the run where they reach past its source. In every such cycle the
samples are at full scale (127 + 127j), ``weight`` is 1.0, both gains are
0xFFFF, the loop is enabled and ``decision_valid`` is 1. The model picks
each decision from the rotated sample that it will meet, as that sample's
slice turned a quarter turn, so the phase error keeps its sign whatever the
NCO does and the integrator moves by about 100,000 per cycle. The generator
prints the smallest and largest integrator of every run and its cycles at
each rail::

    [6/12] loops_low: integrator -2,147,483,648 to 2,147,483,647, 515 cycles at the lower rail and 503 at the upper

Note that the rails cannot be seen at the outputs while the integrator sits
on them, because the NCO's frequency word saturates once the control word
leaves +/-2^23, and its two limits differ by one phase step per cycle. A
fault at a rail shows only when the integrator comes back through the
NCO's range, 17,000 to 21,000 cycles after it leaves the rail, so every
wind phase must end after such a crossing.

==================  ===================  ========  ============================================================
Run                 Source, channel      Cycles    Purpose
==================  ===================  ========  ============================================================
``workload``        ``workload``, 1      97,971    offset sweeps, close-in, engine weights and stat windows;
                                                   the partition's power activity and ``cycles_per_symbol``
``carrier``         ``carrier``, 2       233,817   498 kHz carrier, 1 ms fade with the loop held, relock
``search``          ``search``, 0        70,000    offsets 512 and 1,023 set while fewer samples are written
                                                   than they reach back
``offsets``         ``offsets``, 3       9,471     offsets 1 and 0, read from the staging registers
``bursts``          ``bursts``, 1        13,971    ``adc_valid`` gaps at offsets 400 and 800, then offset 800
                                                   after a core reset with old words in the SRAM
``loops_low``       ``loops``, 2         93,900    frequency word at the NCO's negative limit from cycle 3,241;
                                                   after the source, the integrator wound down to its lower
                                                   rail, up to its upper rail and back down through the NCO's
                                                   range, about 500 cycles at each rail
``loops_high``      ``loops``, 3         15,971    frequency word at the positive limit from cycle 3,693
``steps``           ``steps``, 1         6,971     frequency step from the reset gains
``weights``         ``weights``, 1       28,017    manual weights across a block end, the snapshot held by
                                                   ``stat_sel``, two engine updates
``reset_async``     ``offsets``, 0       9,471     ``rst_n`` asserted inside cycles 3,000 and 6,200 with every
                                                   output checked before the next edge; offset 1,023 after
                                                   the release must read the invalid sample
``reset_test``      ``steps``, 0         6,971     clock stopped, ``test_mode`` 1 and ``rst_n`` pulsed between
                                                   two edges while valid samples fill the pipeline, twice
``reset_held``      ``reset_core``, 1    13,071    the source's 26 core resets and one more, each held over
                                                   12 to 62 edges while data flows
==================  ===================  ========  ============================================================

All twelve runs take 2 to 3 s in Verilator, of which ``loops_low`` takes
0.5 s. This bench alone covers every line and branch of the partition
(283 lines, 105 branches). Without the wind phase the integrator's two rail
branches in the loop filter stay unreached, because the largest integrator
of the source runs is about 14.7 million (``loops_high``) against 2^31.
Sign-off's gate simulation runs all twelve runs on the synthesized and the
final netlist.
``make bench-channel-fault`` flips bit 0 of one expected ``wsample`` in a
copy of the workload's file and requires BENCH FAIL::

    cycle 4999 (4995 after reset): wsample is ff8000, expected ff8001
    BENCH FAIL: 1 mismatches (workload, cycle 97971)

Mutants
-------

Sign-off inserts one fault at a time into the RTL and runs every run of the
level's design file against each. The partition's draw runs the partition
testbench, and the top's draw the system testbench. Both draws were run
again on release 1.2's RTL, with the ``REVISION`` register and the new
reads of ``stalls`` (runs M2 for the top and M3 for the partition, whose
RTL is unchanged), and gave the same counts and survivors as release
1.1.1's. The top's draw was run again on release 1.2.1's RTL with the fade
flag and the extended ``reset_reg`` (run M4): the same counts and
survivors, lines 98.1% and branches 96.8%. No mutant of the draw fell in
the flag's logic, so the wrong copies of the flag that the run
``reset_reg`` was seen to catch (a clear that wins over a set, a clear
that ignores bit 14, a set on either edge of bit 13 and a flag without
reset) stand for it. ``runs/mutants/`` holds each draw's table from the
release run, with the run that caught each mutant.

Both draws were run again on release 1.3's gated RTL, judged by the locked
testbenches alone (runs M5 for the top at 37c3a28 and M6 for the partition
at 3de0e5d). The draw follows each expression's text, so the new enables
moved it, and the mutants' numbers differ from those named below. A mutant
that only opens a gate more often changes no output, and sign-off's proof
replaced three of them at the top (the pair stage's enable stuck at 1 and
both ``stat`` compares stuck at 1). In the partition the same kind of
mutant, the loop filter's ``error != 0`` term stuck at 1, stayed a survivor
because the proof did not finish in its time, and the loop filter's
``error_history`` without reset (27) is one too; the gate-level reset
unload reads both of its flops wrong (section Mutant survivors). No mutant
that closes a gate too often survived.

Both draws were run again on release 2.0's RTL at 6.25 ns in the release
run R10. The alignment buffer's new expressions moved both draws again. The
partition catches 26 of 30 and 17 of 20. Its two new control survivors
(93, ``delay_offset <= next_write_index`` stuck at 1, and 106,
``next_read_index[9]`` stuck at 0 in bank 0's read enable) change only the
SRAM read enables, which no port sees, and ``make align-mutants`` catches
both against release 1.3's unit at every SRAM pin. The top caught 25 of
30 there, under its bar of 26, and 20 of 20. Two survivors were gaps in
the 160 MHz case files, and release 2.0's stimulus answers both:

* The alignment buffer's fill flag set at index 895 instead of 1,023
  (6, in channel 3) shows only in the first 1,024 cycles after a reset,
  with an offset above the write index. Only channel 0 read that far back
  after a reset. The second core reset of ``bursts`` puts channel 3 at
  offset 1,000, and the fault lets stale samples into the sum::

    BENCH FAIL: word 7168 is 064d02f9, expected fe4afb7d (bursts, cycle 15885)

* A bit of the NCO's negative frequency rail (22, in channel 2) acts only
  while the frequency word sits at that limit. With release 1.3's seeds
  ``loops`` reaches neither limit at 6.25 ns, although it catches this
  fault at 7.30 ns. With the new seeds of channels 2 and 3 it fails::

    BENCH FAIL: word 4096 is fe20032c, expected fe620120 (loops, cycle 8369)

  In the model, a channel whose limit has bit 0, 1 or 2 inverted changes
  810 to 1,256 of the run's output words, at either limit.

With these files the top's draw (run M7 on the working tree, then the
release run R11) catches 27 of 30 and 20 of 20, with 98.1% of the lines
and 96.7% of the branches (97.8% and 96.3% in R10). The three survivors are
the weight engine's ``operand_b`` (2) and ``power`` (27) without reset,
which the reset unload catches, and the held value of ``no_channel``
inverted (30). They are the mutants 2, 27 and 29 of release 1.3's draw
and change no port in functional mode (section Mutant survivors). The
loops run's old seeds remain in tests/cases_137, where they reach both
limits at 7.30 ns.

============  ==========  ========  ====================  ======  ====================  ====================
Level         Draw        Drawn     Caught, 1.2.1         Bar     Caught, 1.3           Caught, 2.0 (R11)
============  ==========  ========  ====================  ======  ====================  ====================
Partition     All         30        27 (3 equivalent)     26      26 (2 equivalent)     26 (2 equivalent)
Partition     Control     20        19                    14      19 (1 equivalent)     17 (1 equivalent)
Top           All         30        26 (4 equivalent)     26      26 (5 equivalent)     27 (5 equivalent)
Top           Control     20        19 (2 equivalent)     14      19 (4 equivalent)     20 (3 equivalent)
============  ==========  ========  ====================  ======  ====================  ====================

Sign-off names the first run that fails. In the partition's draw
``reset_test`` catches the five lost resets that the top's synchronizer
hides (mutants 14, 23, 92, 95 and 103). Mutant 14 (``product_valid``) gives
``wsample_valid is 1, expected 0`` one cycle after the test-mode release,
and mutant 23 (``wsample``) gives a non-zero ``wsample`` in reset. The other
catches are spread over ``steps``, ``loops_low``, ``reset_async``,
``weights``, ``offsets`` and ``loops_high``, which alone catches mutant 8 (a
stuck bit in the low part of the NCO phase, which acts only at the positive
limit). The wind phase of ``loops_low`` came after these draws and holds the
positive limit too, and a copy of the RTL with that bit held at 0 also fails
there (cycle 93,746). Note that a change to the seeds or event times of
``loops`` can lose that mutant, or mutant 21 of the top's draw, so you must
run both draws again after such a change.

The partition's four survivors change no output:

``u_accumulators.valid1`` never reset (20)
    Its input is ``symbol``, the AND of two phase detector flags that are
    reset. A stale 1 opens the block sums for one edge, but the power and
    error terms at that edge come from registers that were reset and are 0,
    so every window sum is unchanged, also after a reset between two edges.

``u_accumulators.error_i_term`` never reset (27)
    Its input is 0 while the reset ``valid1`` is low. A stale value is
    replaced at the first edge after the release, while ``valid2`` is still
    low and the block gate closed, so it never enters a block sum.

``u_weight_multiply.sum_q[7]`` stuck at 0 in the saturation test (32)
    The test ``value < -2048`` on the 15-bit rounded sum depends only on
    bits 14 to 11, so bit 7 never changes its result. ``make
    mutant-equivalence`` compares all 32,768 sums with and without the fault
    and finds the same outcome. Sign-off's proof of it ends at its limit of
    eight time frames without an answer.

``u_phase_detector.line_valid[0]`` stuck at 1 (96, control)
    Invalid samples reach the detector as I = Q = 0, so a symbol paired with
    one gives an error of 0 and adds 0 to every sum. Sign-off's proof did
    not finish in its time.

The gate-level reset unload (below) catches 20 and 27, which sign-off's RTL
draw can't count.

The top's draw catches 26 of its 30 overall mutants (4 equivalent) and 19
of its 20 control mutants (2 equivalent), so both bars are met. The mutant
run M1 drew it again with the system testbench unchanged and gave the same
survivors as the sign-off run S9, which also gives 98.1% of the lines and
96.8% of the branches. Of the five survivors, two are caught by the
test-mode reset unload at gate level and three change no port in
functional mode. Sign-off lists these three as survivors only because its
proof does not finish on the whole top.

Mutant 32 inverts bit 1 of lag 8's quadrature sum where the sum is fed back
(``u_correlator.g_lag[8].u_lag.sum_q[1]`` in ``restart ? 8'd0 : sum_q``), so
each segment sum of lag 8 ends a few counts from its true value. It changes
an outcome only where lag 8 decides a sweep. Release 1.0's ``search`` met
such a step in the sweep that finds channel 3, but the loop gains of release
1.1 change the samples of that sweep and every run passed with the fault.
The ``threshold`` run catches it. At the aligned offset every term of lag 8
is -1 in channel 1's sweep and 0 in channel 2's. With the fault a segment
of -1 terms ends at -62 instead of -64 and a segment of 0 terms at 2 instead
of 0, so the peak metric is 248 in the first sweep and 264 in the second.
Either sweep alone catches the mutant, and the first read of ``STATUS``
already fails::

    BENCH FAIL: read 0 of 02 returned 2011, expected 2031 (threshold, cycle 21035)

With the fault the model gives 0x2051 for the second read, with channel 2
found and channel 1 not. The peak stays at 256 for any noise seed, because
noise below the signal never flips a sign of the rectangular waveform. The
offsets 503 and 327 fall on lag 8 only with 16 lags, so you must move the
delays of channels 1 and 2 when the lag count changes.

``u_weight_engine.operand_b`` and ``u_weight_engine.power`` never reset (2, 27)
    Both are loaded before every use in an update, and the first update
    starts 12,290 cycles after reset, so no port can show their reset
    value in functional mode. The test-mode reset unload catches both at
    gate level (section Reset state in test mode), which the RTL draw does
    not count.

``u_channel3.u_weight_multiply.sum_q[9]`` inverted in the saturation test (20)
    The test ``value > 2047`` on the 15-bit rounded sum depends only on
    bits 14 to 11, so inverting bit 9 never changes its result. All 32,768
    sums give the same outcome with and without the fault.

``u_weight_engine.no_channel`` inverted at the end of weighting (29)
    The fault inverts the held value of ``no_channel`` in every SELECT cycle
    that skips an inactive channel without ending the pass, so the flag
    toggles while the engine works (three or four times in the first update
    of ``loops``, ``weights`` and ``reset_reg``). Every pass then ends with
    ``no_channel`` written outright, 1 when G is 0 and 0 otherwise, long
    before the update cycle. The acquisition, the weight load and the fade
    bit read the flag only in that cycle.

``gain != 0`` stuck at 1 in the weight writes (control draw, 109)
    With G at 0 the mutant writes 0 into the engine's own quadrature weight
    of channel 0 as the engine stops. No weight is loaded at that update
    (``reset_reg`` has one), and an update that loads weights first rewrites
    the weights of all four channels, so the written value never reaches a
    port.

Reset state in test mode
------------------------

In test mode the reset synchronizers pass ``rst_core_n``, ``rst_dec_n`` and
``rst_reg_n`` straight to the flops, those of the partitions included. A
register that does not reset then keeps whatever was shifted into it, and an
unload shows it. ``make reset-unload`` runs this test in the simulator on the
routed netlists of both levels, with the kit's cell and SRAM models and no
timing. The partition runs alone, and the top runs with the partition netlist
in its four instances.

Each run holds ``test_mode`` and ``scan_en`` at 1, drives every clock port
from one 40 ns clock and goes through three phases:

1. Every chain is loaded so that each flop holds the complement of its
   reset value.
2. The clocks are stopped low, and every reset port (``rst_n`` at the
   partition, all three at the top) is held low for 200 ns and released.
3. Every chain is unloaded while the load pattern is shifted in behind the
   reset state.

Each unloaded flop is compared, in chain order, with the reset value of its
register bit in the RTL. The script reads these values from the files in
``RTL_FILES`` with Yosys (``read_slang``, ``proc`` and ``flatten``), never
from the netlist or the synthesis reports. It finds each flop's register bit
by name, so ``u_loop_filter.ki[9]$_DFF_PN0_`` holds ``u_loop_filter.ki[9]``
and ``u_channel2/`` in a top chain stands for the instance ``u_channel2``.
This works because synthesis keeps every register under its own name (see
tools/). Synthesis stores a few registers inverted, which the ``polarity``
column of ``build/LEVEL/synth_registers.tsv`` records, and the comparison
allows for it. The chains are traced through the netlists as for the scan
description and must agree with ``reports/scan_chains.tsv``. The load
pattern must also come out of every chain behind the reset state, so a chain
that does not shift fails even where its flops happen to read their reset
values.

A flop that can't be mapped to a register bit, a chain that can't be traced,
a simulator error or a missing file fails the run. A flop whose register has
no asynchronous reset in the RTL is listed and not compared. The current RTL
resets every register asynchronously.

Running the unload
~~~~~~~~~~~~~~~~~~

Run it after ``make layouts``::

    make reset-unload

For each level it prints one line per chain with the number of flops
compared and mismatching, then every mismatching flop with its expected and
read value, and ends with ``reset unload: PASS`` or ``reset unload: FAIL``.
Both levels run even when the partition fails, and the target fails if
either level does. The results are written to
``build/backend/reset_unload/LEVEL/``, where ``flops.tsv`` lists every flop
with its register bit, polarity, reset value and read value. To run it on
other layouts, set ``UNLOAD_CHANNEL`` and ``UNLOAD_TOP`` to their folders,
``RTL_FILES`` to the RTL they were built from and ``RESET_UNLOAD`` to an
output folder.

On the release 1.0 layouts the partition took 2 s and the top 7 s, of which
the simulation itself took 1 s and 2 s. Most of the rest is spent reading the
netlists and the RTL. ``make reset-unload-mutants`` took 27 s and ``make
reset-unload-fault`` 2 s.

With the release 1.0 layouts and the release 1.0 RTL both levels pass, with
2,240 flops compared in the partition and 11,965 at the top. The same
layouts against the current RTL fail on exactly the six flops whose reset
values changed with ``LOOP_KP`` (0x0800 to 0x4000) and ``LOOP_KI`` (0x0040
to 0x01D1)::

    reset unload: MISMATCH chain 16 position 791 u_register_file.g_config[1].value[8]$_DFF_PP0_: expected 1, read 0
    reset unload: MISMATCH chain 16 position 792 u_register_file.g_config[1].value[7]$_DFF_PP0_: expected 1, read 0
    reset unload: MISMATCH chain 16 position 823 u_register_file.g_config[0].value[14]$_DFF_PP0_: expected 1, read 0
    reset unload: MISMATCH chain 16 position 873 u_register_file.g_config[0].value[11]$_DFF_PP1_: expected 0, read 1
    reset unload: MISMATCH chain 16 position 897 u_register_file.g_config[1].value[4]$_DFF_PP0_: expected 1, read 0
    reset unload: MISMATCH chain 16 position 899 u_register_file.g_config[1].value[0]$_DFF_PP0_: expected 1, read 0

Because the reset values come from the RTL that you give, a layout that is
older than a change of a reset value fails in this way.

The release 1.1 layouts come from a functional ECO, whose flops keep release
1.0's instance names, so ``u_register_file.g_config[0].value[11]$_DFF_PP1_``
now resets to 0. The run then takes the register record that the ECO patch
writes (``build/LEVEL/eco/layout_registers.tsv``), which pairs the start's
flop names with the new polarities. On these layouts and the current RTL
both levels pass, with every flop compared (the release run, ``make
signoff``, runs it as one of its steps).

Mutant survivors
~~~~~~~~~~~~~~~~

``make reset-unload-mutants`` repeats the unload once for each survivor of
the mutant draws that removes a reset. It copies the netlist of the level
that holds the register, ties ``RESET_B`` of each of the register's flops to
1 and writes the table below to ``build/backend/reset_unload/mutants.txt``.
A survivor is caught when the unload reads a wrong value from at least one
of its flops. The target fails only when a run can't be completed. On the
release 1.0 layouts every tied flop read the complement of its reset value,
so the unload catches all nine survivors.

===================================  ==================  ======  ===========  ==========  ======
Register                             Draw                Mutant  Level        Flops tied  Unload
===================================  ==================  ======  ===========  ==========  ======
``u_weight_multiply.product_valid``  partition, all      14      mrc_channel  1           caught
``u_accumulators.valid1``            partition, all      20      mrc_channel  1           caught
``u_weight_multiply.wsample``        partition, all      23      mrc_channel  24          caught
``u_accumulators.error_i_term``      partition, all      27      mrc_channel  13          caught
``u_rotator.rotated_valid``          partition, control  92      mrc_channel  1           caught
``u_align_buffer.in_range2``         partition, control  95      mrc_channel  1           caught
``u_rotator.product_valid``          partition, control  103     mrc_channel  1           caught
``u_weight_engine.operand_b``        top, all            2       mrc_top      32          caught
``u_weight_engine.power``            top, all            27      mrc_top      128         caught
===================================  ==================  ======  ===========  ==========  ======

The mutants that sign-off counts as equivalent because a register never
resets are caught in the same way. ``u_accumulators.error_i1``,
``u_phase_detector.line_i``, ``u_weight_engine.u_multiplier.half_product``
and ``u_combiner.decision_valid`` were tried by setting
``UNLOAD_MUTANTS_mrc_channel`` and ``UNLOAD_MUTANTS_mrc_top`` on the command
line.

The top's draw of release 2.1.1 (R17) differed from release 2.1's where the
RTL's lines moved. Its control survivor 113 held ``gain != 32'd0`` at 1 in
the write of the engine's Q weights, so in an update whose G is 0 channel
0's Q weight is written to 0 in the one SELECT cycle before FINISHED. Such
an update loads nothing (specification, Weight engine), and the next update
with G > 0 writes every channel's weights again before its load, so by
reasoning it changes no port. No bench caught it, and sign-off's
equivalence proof did not settle it. The draw of release 2.1.2 (R19) moved
again with the register file's lines and no longer draws it: it catches 26
of 30 and 19 of 20, and its survivors are ``operand_b`` and ``power``
(caught by ``make reset-unload-mutants`` on R19's layouts), ``no_channel``
inverted where every path overwrites it before it is read, the reset
bypass's select stuck at 0 (8) and the mask load at the end of a move (92),
the last two caught by the extra benches outside a release.

``make acquisition-mutants`` holds mutants of the acquisition controller
that the draws do not draw. Its one mutant makes REBASE keep every found
channel (``test_keep`` with ``||`` for its first ``&&``). No run but
``spread`` has a found channel that REBASE must drop, so the target runs
``spread`` in both products in the four-state simulator, from X with the
kit's models, on the controller as it is and on a copy with the mutant.
The first must pass, and the second must fail at the check of the found
set after REBASE. CI runs it. With the run set to ``threshold``, which
keeps every channel, the target fails with ``mutant keep_found passed``.

Fault check
~~~~~~~~~~~

``make reset-unload-fault`` ties ``RESET_B`` of one flop of the partition
(``UNLOAD_FAULT_FLOP``, ``u_nco.phase[5]`` by default) high in a copy of the
netlist. The run must fail, and its failure must name that flop::

    reset unload: MISMATCH chain 1 position 74 u_nco.phase[5]$_DFF_PN0_: expected 0, read 1

What the unload does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 28 first-stage flops of the synchronizers at the top are on no chain
  and are not checked. The run lists them.
* Only the test-mode path of each reset is used. The synchronizers'
  functional path, a reset released against a running clock and the
  recovery and removal times are not exercised, and the simulation has no
  timing.
* The SRAM contents and the clock gate latches have no reset and are not
  observed.
* The unload shows whether the netlist resets as the RTL says, not whether
  the RTL reset values are right. The functional testbench covers those.
* A mutant is modelled by tying the reset pins in the netlist, not by
  synthesizing the mutant RTL.

Deep-alignment derivative
-------------------------

Delay-alignment buffer
~~~~~~~~~~~~~~~~~~~~~~

The derivative's buffer serves, blocks or misses each sample by the rule of
the specification (Delay-alignment buffer of the derivative), which the
base's unit does not follow, so it has a bench of its own
(tests/align_deep/mrc_align_deep_tb.sv). The bench drives random samples, a
tenth of them invalid, offset moves and asynchronous resets at random times
through ``mrc_align_buffer_deep`` with the kit's 512 x 32 SRAM model. It
keeps its own record of the samples and offset port values since the last
reset, applies the rule to every sample and compares the unit's output with
the result in every cycle, in reset too. The unit's assertions run in the
same simulation, and a failed assertion fails the run.

Four moves in ten go to an offset of the list 0 to 4, 1,023 to 1,025,
2,046 and 2,047, about a third step by 1 to 6 either way from the offset in
use, and the rest go anywhere. One move in eight starts a burst of two to
five moves in consecutive cycles. The bench also checks that a lone change
in cycle m, with the port held for six cycles before it and for five from
it, costs no output but those of cycles m + 5 and m + 6. The run fails when the stimulus leaves
any of these unreached: a class of sample (staging, before the first
sample, read, reused, blocked, missed), an offset of the list held, a full
ring, a reset with a read in flight, a move by an odd and an even amount,
or a lone change.

``make align-deep`` runs 1,000,000 cycles in about 5 s::

    align-deep: 1000000 cycles, 309 resets (122 shorter than a cycle, 194 with a read in flight), 205 rings filled
    align-deep: 115871 offset moves (59060 by an odd amount, 56811 by an even one)
    align-deep: slots from staging 192801, before the first sample 205466, read 289256, reused 248895, blocked 11320, missed 51802
    align-deep: 8589 lone offset changes checked, 5419 cost no output, 2455 one, 715 two or more
    align-deep: 165026 reads of bank 0 and 124328 of bank 1, 654646 valid outputs, 999999 checks, 0 mismatches, 0 changes over two invalid outputs
    ALIGN DEEP PASS

``make align-deep-mutants`` runs the same stimulus on four changed copies
of the unit, and each must fail:

================  ==================================================  ==========================================
Mutant            Change                                              Caught by
================  ==================================================  ==========================================
``same_word``     an odd index reuses its word only with the offset   mismatch at cycle 6,780 (a reused sample)
                  held
``early_load``    bank 0's read word is loaded at the first edge      ``bank0_word_late``, mismatch at cycle 380
                  after the read
``no_block``      bank 0 is read in consecutive cycles                ``bank0_read_spaced``, mismatch at cycle
                                                                      5,444
``young_read``    offset 3 is read from the banks                     ``bank0_written_before`` and
                                                                      ``bank1_written_before``, mismatch at
                                                                      cycle 5,265
================  ==================================================  ==========================================

``make align-deep-formal`` proves the bank pin assertions (ports apart,
the word kept for the edge after a read, no read of a word written at the
edge before, reads every other cycle at most, and the late load) for every
input sequence, by induction in about 2 s. The open checker takes no
concurrent assertions, so the proof reads a copy of the unit whose
assertions are replaced by the immediate ones of
tests/align_deep/formal/properties.svh. That file also states the
invariants that the induction needs: the read index two cycles ahead of the
write index, the write pins as the write index gives them, and each read's
address as the offset register gives it, with that offset at 4 or more.
The clock gate is a plain clock there, since it stops only loads of a value
already held, and the SRAM's read data are left free.
``make align-deep-formal-fault`` requires the ``no_block`` unit to fail
the proof::

    summary:   failed assertion mrc_align_buffer_deep.bank0_read_spaced at mrc_align_buffer_deep.sv:331.7-331.48 step 6

Note that the SRAM model returns its data at the clock edge and has no
timing, so a read word taken one edge early gives the right value in
simulation. The ``early_load`` mutant shows only in its assertion and where
the next read of the bank replaces a word that a reused sample still
needs. Only the constraints can show that the two-cycle read path meets its
timing.

Derivative levels
~~~~~~~~~~~~~~~~~

A smoke bench (tests/align_deep/mrc_deep_smoke_tb.sv) runs ``mrc_top_deep``
with random samples on all four channels, and beside it a lone
``mrc_channel_deep`` whose offset moves through the ends of its range. It
fails on an unknown output once the resets are released, on a failed
assertion, and on a wrong register value or offset. It reads ``ID`` and
``REVISION``, writes 0xFFFF to ``OFFSET_1`` and expects 0x07FF back and
2,047 on the port, starts an acquisition, and checks channel 0's pass
offset after every sweep start in SEARCH and the last sweep offset of 2,047.

============================  ========  ================================================================
Target                        Cycles    Checks
============================  ========  ================================================================
``deep-smoke``                6,000     the register reads and writes, and the first two sweep steps of
                                        channel 1 (offsets 15 and 31)
``deep-acquisition``          340,000   a whole search with channel 1 fed channel 0's samples 1,500
                                        cycles late: pass 1 finds it at offset 547, and REBASE sets
                                        channel 0 to 1,500 and channel 1 to 0
``deep-smoke-fault``          6,000     a copy of the bench that expects ``REVISION`` 0x2000 must fail
``deep-acquisition-fault``    340,000   a unit that picks its read word by index bit 9 must fail
============================  ========  ================================================================

Each sweep of the derivative lasts 41,024 cycles, as the specification
gives. The acquisition run takes about 11 s::

    deep-smoke: cycle 164510: sweep of channel 1 ends at offset 2047, found 1, best offset 547
    deep-smoke: cycle 328615: rebased with found channels 0011, offsets 1500 0 0 0

These runs do not compare the levels' outputs with the reference model.

Testbenches against the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative (``mrc_top_deep`` with four ``mrc_channel_deep``) has two
testbenches of its own beside the locked ones: ``tb/mrc_top_deep_tb.sv``
(module ``mrc_top_deep_tb``) and ``tb/mrc_channel_deep_tb.sv`` (module
``mrc_channel_deep_tb``). They follow every definition above, the file
formats included, and differ from the base's benches only in their design,
their default folders (``tests/cases_deep`` and ``tests/channel_deep``),
their default period of 6.25 ns and the partition's 11-bit
``delay_offset``. The partition bench takes runs of up to 524,288 cycles
and 65,536 changes, and fails a change file whose ``delay_offset`` is wider
than 11 bits. Both are the benches of ``designs/mrc_top_deep.json`` and
``designs/mrc_channel_deep.json``. The derivative has case files at
6.25 ns only.

Case files
~~~~~~~~~~

The model builds the derivative from the same classes as the base, with the
product's depth, offset width and ``REVISION`` (Reference model, Structure). Both
generators take ``--product deep``, which reads the derivative's own table
and writes into its own folder::

    python3 tests/cases/generate.py --product deep
    python3 tests/channel/generate.py --product deep

``make cases`` runs both after the base's three sets, in about six minutes
for all five. The system table, ``tests/cases_deep/cases.py``, takes the
base's functions and its ``weights``, ``loops`` and ``steps`` as they are.
The partition table, ``tests/channel_deep/cases.py``, records its sources
from that table at 6.25 ns. For every run the system generator prints the
blocked and missed samples of each channel, and the partition generator
those of the replayed channel, so that you can see which runs reach the
buffer's half-rate rules.

System runs
~~~~~~~~~~~

The acquisition runs are timed for 16 lags, with which a sweep over 2,048
offsets lasts 41,024 cycles. With the standard start a search that finds
every channel in pass 0 reaches TRACK at cycle 126,383, and the first
engine update in tracking is update 9 (load at cycle 136,646).

==============  =======  ================  ==============================================================
Run             Cycles   Blocked / missed  Purpose and checks
==============  =======  ================  ==============================================================
``workload``    151,000  1 / 129           The base's four channels and events moved past the longer
                                           search: automatic acquisition, TRACK from cycle 126,383,
                                           reads in tracking, the weights of updates 9 and 10 (the
                                           first whose window holds tracking alone) and
                                           ``DROP_COUNT`` 0. The throughput and power window.
``carrier``     302,346  0 / 257           The base's carrier run with the 1 ms fade from cycle
                                           140,000: FADE from update 11 (cycle 164,046), CLOSE again at
                                           update 20 (cycle 287,346), the weights of update 21 read.
``search``      338,000  2 / 517           Channel 1 is 1,096 samples later and channel 2 822 earlier
                                           than channel 0, so pass 1 finds channel 1 and the kept
                                           spread is 1,918. Channel 3 is faded until cycle 291,000,
                                           so the first round of tracking sweeps finds nothing and
                                           the channels move to raised (1,225, 129, 2,047). The second
                                           round finds channel 3 at 825, and the stop in tracking
                                           must carry every setting over.
``threshold``   84,000   0 / 128           Peaks at lag 8 in pass 0, channel 1 at offset 503 (found at
                                           threshold 256) and channel 2 at 1,527 (not found at 257).
                                           STATUS reads 0x6031, 0x6031 and, after the stop, 0x6030.
``weights``     28,046   0 / 0             The base's run.
``offsets``     39,000   13 / 23           Offsets 2,047, 2,046, 2 and 1 aligned to the delays, then
                                           eleven more sets in traffic: one lower, across the staging
                                           boundary (3 and 4 both ways), between the ends 0 and 2,047
                                           and the ring's halves, steps of +1, -1 and even amounts on
                                           both parities. 2,047 is held over several turns of the
                                           ring, and a write of 0xF9FF to ``OFFSET_0`` reads back 511.
``bursts``      20,000   0 / 1             Bursts on channels 1 and 2 seen through offsets 800 and
                                           1,600, then two core resets in traffic while a channel reads
                                           2,000 samples back, the second with the offsets reversed.
``loops``       16,000   0 / 0             The base's run with release 2.0's seeds.
``steps``       7,000    0 / 0             The base's run.
``stalls``      16,000   0 / 0             The base's run with the channels at offsets 2,047, 1,500,
                                           1,024 and 700, so that the lone ``rst_dec_n`` and
                                           ``rst_core_n`` fall while the buffers read their SRAMs. Each
                                           is followed by a read in the first cycle after it.
                                           ``REVISION`` reads 0x3000 before and after a write.
``reset_reg``   69,776   0 / 1             The base's run with the channels at offsets 1,800, 2,047,
                                           1,024 and 5, so that every ``rst_reg_n`` pulse and the
                                           last lone ``rst_core_n`` fall while the buffers read.
``reset_core``  17,084   0 / 9             The base's 24 core resets, each followed by a read-back,
                                           the restart and one channel set to an offset from 4 to 211
                                           that it reads before the next reset. Then all three resets
                                           together with every channel at 1,024 to 2,047, released at
                                           once and, 2,400 cycles later, in turn.
==============  =======  ================  ==============================================================

The blocked and missed counts are summed over the four channels. A sweep
step moves the offset by 16, so a sweep gives 128 missed samples or none,
depending on the parity of the read index at its steps.

Partition runs
~~~~~~~~~~~~~~

==================  ===================  ========  ================  ===============================================
Run                 Source, channel      Cycles    Blocked / missed  Purpose
==================  ===================  ========  ================  ===============================================
``workload``        ``workload``, 1      150,971   0 / 0             sweeps over 2,048 offsets, engine weights and
                                                                     stat windows; the partition's power activity
``carrier``         ``carrier``, 2       290,000   0 / 0             carrier, fade with the loop held, relock
``search``          ``search``, 0        126,000   0 / 0             offset 1,024 set before the ring is full, then
                                                                     2,047 in pass 1
``offsets``         ``offsets``, 3       38,971    2 / 5             staging, the staging boundary and offsets
                                                                     1,024 to 1,501 moved in traffic, steps of
                                                                     +1 that repeat a reused sample
``bursts``          ``bursts``, 1        19,971    0 / 0             bursts at 800 and 1,600, two core resets with
                                                                     stale words in the SRAMs
``loops_low``       ``loops``, 2         93,900    0 / 0             the base's wind phases on release 2.0's seeds
``loops_high``      ``loops``, 3         15,971    0 / 0             the positive limit
``steps``           ``steps``, 1         6,971     0 / 0             frequency step from the reset gains
``weights``         ``weights``, 1       28,017    0 / 0             the base's run
``reset_async``     ``offsets``, 0       9,500     0 / 0             ``rst_n`` inside cycles 3,000 and 6,200 at
                                                                     offsets 2,047 and 2,046, so the first 2,047
                                                                     reads after each must give the invalid sample
``reset_test``      ``steps``, 0         6,971     0 / 0             the base's run
``reset_held``      ``reset_core``, 1    17,055    0 / 3             the source's core resets with SRAM reads under
                                                                     way, and one of its own over 12 edges
==================  ===================  ========  ================  ===============================================

The files take 10.5 MB, against the generator's limit of 12 MB for the
derivative. ``carrier`` is cut at cycle 290,000, after the relock, and
``reset_async`` at 9,500. On release 2.0's seeds the wind phases of
``loops_low`` hold the integrator about 4,900 cycles at the lower rail and
5,200 at the upper, and the last phase crosses the NCO's range at cycles
93,365 to 93,509, before the run ends.

The throughput and power window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The system bench measures ``cycles_per_symbol`` over the last 16,384 cycles
of ``workload``, as for the base, and prints the window for sign-off's
power check:

    FIGURE cycles_per_symbol 2.0000
    FIGURE window_from_ns 841353
    FIGURE window_to_ns 943753

The generator confirms the window from the model: it records the
acquisition state and the output-buffer writes of every cycle and fails
unless the last 16,384 cycles (134,616 to 150,999) are all in TRACK (state
5) with symbols written. For the derivative's workload it prints::

    [1/12] workload: last 16384 cycles in states ['5'], 8192 symbols written: all in TRACK

A copy of the table with the workload cut to 140,000 cycles fails the
check with the states 3, 4 and 5 in its window.

Running the benches
~~~~~~~~~~~~~~~~~~~

==================================  ===============================================================
Command                             What it does
==================================  ===============================================================
``make bench-deep``                 sign-off's bench check (Verilator) of both levels, with the
                                    locked limits and the design files
``make bench-deep-four-state``      every run of both benches in the four-state simulator from X,
                                    with the kit's cell and SRAM models
``make bench-deep-fault``           ``offsets`` on a copy whose first ``OFFSET_0`` read expects
                                    0x3ff (2,047 cut to 10 bits); must give BENCH FAIL
``make bench-channel-deep-fault``   the partition's ``offsets`` with bit 0 of one expected
                                    ``wsample`` flipped at offset 1,501; must give BENCH FAIL
==================================  ===============================================================

``bench-deep`` writes the two sign-off configurations into ``build/deep/``,
since the levels' own configurations are not in the tree yet, and the fault
targets run the binaries that it builds. To run one case, give the
binary ``+test=NAME`` and ``+period_ns=6.25``.

On the derivative's RTL every run of both benches ends in BENCH PASS, in
Verilator and in the four-state simulator. Summed over the runs of
sign-off's bench check on a shared machine, the system runs take 13 to
15 s in Verilator and the partition runs 2 to 3 s. The fault targets end
with::

    BENCH FAIL: read 0 of 10 returned 07ff, expected 03ff (offsets, cycle 2642)
    cycle 14999 (14995 after reset): wsample is d1c0cd, expected d1c0cc
    BENCH FAIL: 1 check failed (offsets, cycle 38971)

Copies of the buffer with one rule broken each fail the partition bench:
an odd sample that reuses any word fails ``offsets`` at cycle 17,167, a
bank read in two cycles in a row fails ``offsets`` at cycle 29,167 (and,
with assertions on, the buffer's own ``bank1_read_spaced``), and a fill
flag set at index 1,023 fails ``bursts``, ``reset_async`` and
``reset_held``.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage and mutant checks were run on both levels with the
configurations that ``bench-deep`` writes (``--only coverage,mutants``).
Both levels reach the coverage bars. The partition bench leaves no line or
branch of ``mrc_channel_deep`` unreached. Among the 17 points that the
system bench leaves are the move back to the based position and the loop
filter's rails, which the partition bench reaches.

============  ==========  =====  ===============  ====================================================
Level         Draw        Bar    Caught           Survivors
============  ==========  =====  ===============  ====================================================
Partition     All         26     28 of 30         the loop filter's ``error != 0`` enable term stuck
                                                  at 1, ``u_accumulators.valid1`` without reset
Partition     Control     14     17 of 20         the buffer's ``from_staging4`` and ``load_word1``
                                                  without reset, ``line_valid[0]`` stuck at 1
Top           All         26     26 of 30         the engine's ``operand_b`` and ``power`` without
                                                  reset, ``no_channel`` inverted, channel 0's
                                                  ``from_staging2`` without reset
Top           Control     14     20 of 20
============  ==========  =====  ===============  ====================================================

The buffer's survivors change no output. A stale ``from_staging2`` or
``from_staging4`` picks between two sources that both give the invalid
sample in the first cycles after a reset, and a word that a stale
``load_word1`` takes is replaced before any served sample uses it. Before the
offsets run had its steps of +1 on an odd read index, the partition's draw
let through the word compare of a +1 step stuck at 0 (mutant 99).

What the runs do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every case runs at 6.25 ns. The derivative has no 137 MHz files.
* The partition's ``workload`` replays channel 1, whose sweep steps never
  give a missed sample, because the power run must match the base's
  channel. Channel 2's sweeps give them in the system runs.
* A move from offset 3 to 4 on an odd read index is missed because the
  cycle before came from staging, although both cycles read the same
  sample. No run makes that move. Moves from staging to the SRAM by larger
  amounts, which are missed in the same way, occur in ``reset_core``,
  ``bursts``, ``reset_reg`` and ``offsets``.
* The blocked and missed counts are the model's. The benches compare the
  outputs, not the SRAM pins, so a read that the RTL makes and throws away
  is not seen.

Running the testbench
---------------------

Generate the files with ``make cases``, which writes tests/cases/ for 6.25 ns
and tests/cases_137/ for the 137 MHz grade, and run the testbench from the
project root with ``+test=NAME``. It reads
``tests/cases/NAME.par`` and ``NAME.exp`` (``+cases=DIR`` reads another
folder) and takes the ``clk_core`` period from ``+period_ns``, 7.3 by
default. It instantiates ``mrc_top`` once as ``dut`` with its default
parameters and uses no DPI and no file output. The simulator commands for
one run and for the four-state run are in tools/.

``make bench-137`` runs the twelve runs at 7.3 ns from tests/cases_137/ in
the binary that ``make function`` builds, and ``make bench-137-fault``
checks that a copy expecting release 1.3's ``REVISION`` fails.

Run times
---------

All twelve runs take about 4.5 s in Verilator on a quiet machine after a
build of about 10 s, and 5.8 s when four run side by side (a bench
sign-off of 2026-12-24). They take about 19 s in the
four-state simulator. Each run uses one core. The model writes the case
files in about 32 s. The ``steps`` row was measured on a loaded machine, on
which ``workload`` took 0.93 s. The ``threshold`` row was measured in one
pass over all runs on a quiet machine, in which ``workload`` took 0.85 s.
These figures are from before ``reset_reg`` grew from 16,800 to 69,775
cycles. Its row was measured in one pass over all runs, one after another,
on a loaded machine on which ``workload`` took 1.10 s in Verilator and
4.2 s in the four-state simulator; all twelve runs took 8.1 s in Verilator
there, and the model wrote the case files in 74 s.

==============  =========  ============  ==============
Run             Cycles     Verilator     Four-state
==============  =========  ============  ==============
``workload``    98,000     0.5 s         2.7 s
``carrier``     233,846    1.3 s         4.9 s
``search``      171,000    1.5 s         4.1 s
``threshold``   42,000     0.32 s        1.2 s
``weights``     28,046     0.16 s        1.2 s
``offsets``     9,500      0.08 s        0.5 s
``bursts``      14,000     0.13 s        0.7 s
``loops``       16,000     0.10 s        0.7 s
``steps``       7,000      0.07 s        0.7 s
``stalls``      16,000     0.13 s        0.7 s
``reset_reg``   69,775     0.75 s        3.8 s
``reset_core``  13,100     0.09 s        0.8 s
==============  =========  ============  ==============

The table gives release 1.3's runs. In release 2.0's stimulus ``bursts``
has 16,000 cycles. R11's sign-off bench binary ran all twelve runs at
6.25 ns one after another in 9.2 s, on a machine with no other work.
