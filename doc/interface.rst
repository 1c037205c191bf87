Kebnekaise-MRC interface
========================

This page lists every port and register of both levels and says what you
see at them, cycle by cycle where it matters. The function behind them is in
the specification (doc/specification.rst).

The block is closed with ``clk_core`` at 6.25 ns (160 MHz) and runs at any
period from there to 7.30 ns (137 MHz), with the same behaviour in every
core cycle. What the core clock changes at the ports:

==============================================  ==============  ==============
Figure                                          137 MHz         160 MHz
==============================================  ==============  ==============
Samples per aperture                            137 MS/s        160 MS/s
Soft symbols at the decoder port (100 MHz)      68.5 M/s        80 M/s
Alignment range, 1,024 samples                  7.47 us         6.40 us
Weight update, every 13,700 cycles              100 us          85.6 us
==============================================  ==============  ==============

Top ports
---------

======  ======================================================  ===  ====  ============  ==============
Edge    Port                                                    Dir  Bits  Clock         Budget
======  ======================================================  ===  ====  ============  ==============
North   ``clk_core``                                            in   1     137 MHz
North   ``clk_dec``                                             in   1     100 MHz
North   ``clk_reg``                                             in   1     25 MHz
North   ``rst_core_n``, ``rst_dec_n``, ``rst_reg_n``            in   1     asynchronous  max delay 6.25 ns
West    ``adcK_i``, ``adcK_q`` (K = 0 to 3)                     in   8     ``clk_core``  input 3.3 ns
West    ``adcK_valid``                                          in   1     ``clk_core``  input 3.3 ns
West    ``scan_in``                                             in   20    shift         20 ns
West    ``scan_out``                                            out  20    shift         20 ns
West    ``scan_en``, ``test_mode``                              in   1     shift         20 ns
East    ``dec_data``                                            out  32    ``clk_dec``   output 4.5 ns
East    ``dec_valid``                                           out  1     ``clk_dec``   output 4.5 ns
East    ``dec_ready``                                           in   1     ``clk_dec``   input 4.5 ns
North   ``reg_req``, ``reg_write``                              in   1     ``clk_reg``   input 20 ns
North   ``reg_addr``                                            in   8     ``clk_reg``   input 20 ns
North   ``reg_wdata``                                           in   16    ``clk_reg``   input 20 ns
North   ``reg_ack``                                             out  1     ``clk_reg``   output 20 ns
North   ``reg_rdata``                                           out  16    ``clk_reg``   output 20 ns
======  ======================================================  ===  ====  ============  ==============

Chains ``scan_in[4K+3:4K]`` to ``scan_out[4K+3:4K]`` run through
``u_channelK``, and bits 19:16 are the top's own four chains.

Partition ports
---------------

Every port is on ``clk_core``. Every output is driven straight from a
register, and every input reaches its registers through a few gates at
most, so the boundary is budgeted register to register. The budget is the
time outside the partition, counted from the mean clock arrival at the
partition's registers, that the top's registers, wires and buffers may
take. The minimum delay outside is 0 ns at every port but the ADC and scan
inputs, whose minimum is -0.1 ns. The budgets are derived in the
specification (Partition boundary budgets).

===============================================================  ========
Ports                                                            Budget
===============================================================  ========
``adc_i``, ``adc_q``, ``adc_valid``                              4.4 ns
``rst_n``                                                        3.4 ns
``weight``, ``decision``, ``decision_valid``, ``delay_offset``   3.1 ns
``stat_sel``, ``loop_kp``, ``loop_ki``, ``loop_enable``          3.1 ns
``stat``                                                         4.7 ns
``wsample``, ``wsample_valid``                                   1.9 ns
``scan_in``, ``scan_out`` in ``func``                            4.4 ns
===============================================================  ========

======================  ===  ====  ===========================================================
Port                    Dir  Bits  Use
======================  ===  ====  ===========================================================
``clk_core``            in   1     core clock
``rst_n``               in   1     synchronized core reset from the top, active low
``scan_en``             in   1     scan shift enable
``test_mode``           in   1     test mode
``scan_in``             in   4     four chains
``scan_out``            out  4     four chains
``adc_i``, ``adc_q``    in   8     ADC sample, Q1.7
``adc_valid``           in   1     sample valid
``wsample``             out  24    weighted sample, I in 23:12, Q in 11:0, Q2.10
``wsample_valid``       out  1     weighted sample valid
``stat``                out  32    snapshot window sum chosen by ``stat_sel``, Q16.16
``weight``              in   24    combining weight, I in 23:12, Q in 11:0, Q2.10
``decision``            in   2     bit 1: combined I negative, bit 0: combined Q negative
``decision_valid``      in   1     symbol strobe
``delay_offset``        in   10    alignment delay in samples
``stat_sel``            in   2     0 power, 1 error I, 2 error Q, 3 zero (snapshot free to update)
``loop_kp``             in   16    proportional gain, UQ0.16
``loop_ki``             in   16    integral gain, UQ0.16
``loop_enable``         in   1     0 holds the NCO frequency
======================  ===  ====  ===========================================================

Decoder port
------------

A word moves on a ``clk_dec`` edge at which ``dec_valid`` and ``dec_ready``
are both high. While ``dec_valid`` is high and ``dec_ready`` low, ``dec_data``
holds. With ``dec_ready`` held high the port delivers one word per cycle while
the buffer holds words. Words leave in the order in which the symbols were
written. ``dec_valid`` falls at once with ``rst_dec_n`` and within three
``clk_dec`` cycles of ``rst_core_n``, and stays low until the buffer has
received a new symbol after both are released. A symbol that reaches the
buffer in the two core cycles after ``rst_dec_n`` is asserted, before the
write side sees the reset, can be lost without being counted.

Register port
-------------

A transfer is four-phase on ``clk_reg``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and hold them until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You may then start the next transfer.

Once the block is ready, ``reg_ack`` rises within 8 ``clk_reg`` cycles of
``reg_req`` rising and falls within 3 cycles of ``reg_req`` falling. A
request raised while the block is in reset, or in the first cycles after a
reset ends, waits until the block is ready and then completes once. A
request raised before a reset is a transfer that the reset ends.

A reset of either side during a transfer ends it, and ``reg_ack`` never
rises for that transfer once the reset is asserted. If ``reg_ack`` is
already high, it falls at once with ``rst_reg_n``, or at the next
``clk_reg`` edge after ``rst_core_n`` falls, and while it is high
``reg_rdata`` is the value read before the reset. You must then lower
``reg_req`` for at least one ``clk_reg`` cycle and start again. You may
raise the new request as soon as ``reg_ack`` is low, also while the block is
still in reset, and it then waits as above. An interrupted write is performed once or not at
all, and no transfer is repeated or made up after a lone reset of either
side.

Registers
---------

Every register is 16 bits wide and lives in the core domain. Unused bits
read 0, and addresses not listed read 0 and ignore writes.

=======  ====================  =====  =========  ===================================================================
Address  Name                  Acc    Reset      Content
=======  ====================  =====  =========  ===================================================================
0x00     ``ID``                R      0x4B4D     block identifier
0x01     ``CONTROL``           RW     0x0000     bit 0 ``acq_enable``, bit 1 ``weight_auto``
0x02     ``STATUS``            R/W1C  0x0000     bits 3:0 state, 7:4 found channels, 11:8 combine mask,
                                                   bit 12 symbol phase, bit 13 fade, bit 14 ``fade_seen``
                                                   (write 1 to clear)
0x03     ``MANUAL``            RW     0x0000     bits 3:0 combine mask, 7:4 loop enables, bit 8 symbol phase
0x04     ``LOOP_KP``           RW     0x4000     proportional gain to every channel, UQ0.16, applied times 4
0x05     ``LOOP_KI``           RW     0x01D1     integral gain to every channel, UQ0.16
0x06     ``SETTLE``            RW     0x0080     loop settle time in units of 16 cycles
0x07     ``POWER_FLOOR``       RW     0x0400     power floor in units of 4,096 window codes
0x08     ``CORR_THRESHOLD``    RW     0x0089     correlator detection threshold
0x09     ``DROP_COUNT``        RW     0x0000     symbols dropped, saturating at 0xFFFF; a write clears it
0x0A     ``LAGS``              R      L          correlator lag count
0x0B     ``REVISION``          R      0x2100     bits 15:8 base-layer revision, 7:0 metal revision (release 2.1)
0x10+K   ``OFFSET_K``          RW     0x0000     bits 9:0 delay offset of channel K
0x14+K   ``WEIGHT_I_K``        RW     0x0400     bits 11:0 weight I of channel K
0x18+K   ``WEIGHT_Q_K``        RW     0x0000     bits 11:0 weight Q of channel K
=======  ====================  =====  =========  ===================================================================

State codes in ``STATUS``: 0 idle, 1 search, 2 rebase, 3 phase, 4 close,
5 track, 6 fade, 7 move.

The registers ``OFFSET_K``, ``WEIGHT_I_K`` and ``WEIGHT_Q_K`` read back the
values on the partition ports, whoever drives them, so a read of a
``WEIGHT`` register while ``weight_auto`` is 1 shows the port value and not
the register's own content. With ``acq_enable`` and ``weight_auto`` both 0
the weight ports take that content, also when ``weight_auto`` goes from 1
to 0. It is the last value written, the port value taken when
``acq_enable`` last went from 1 to 0, or unity after reset, whichever came
last.

Bit 14 of ``STATUS`` (``fade_seen``) is a sticky copy of bit 13. It is set
in the cycle after any cycle in which bit 13 is 1, and it holds until you
write ``STATUS`` with bit 14 at 1. A write with bit 14 at 0 changes nothing,
and the other bits of ``STATUS`` ignore every write. ``rst_core_n`` clears
the flag. Software reads ``STATUS`` far less often than the weight engine
updates the fade bit, so the flag shows a fade that began and ended between
two reads. A fade lasts at least one engine period (13,700 cycles), because
bit 13 changes only at an engine update. A clear written within 13,700
cycles of the read that saw the flag therefore loses no fade: a fade that
started after that read is still on when the clear arrives, and sets the
flag again. A clear written later can lose a fade that began and ended
between the read and the clear. Bit 13 is also 1 while an acquisition
searches, with no channel in the mask, so you should clear the flag once
the acquisition has reached tracking.

``REVISION`` holds no flip-flops: each of its 16 bits comes from a tie cell
of its own, with the opposite tie cell placed beside it, so that a revision
in metal and via alone (to 0x1301, for example) flips bits without a new
base layer. A write to it, as to every register marked R, changes nothing.

Where requests meet
-------------------

================================================  ===================================================================
Case                                              Outcome
================================================  ===================================================================
Write to ``OFFSET_K`` or ``MANUAL`` while         Ignored; the acquisition controller owns them. A read returns the live
``acq_enable`` is 1                               value.
Write to ``WEIGHT_*`` while ``weight_auto`` or    Ignored; the engine or the controller owns the weights.
``acq_enable`` is 1
Engine load in the cycle in which a write to      The write takes effect in the next cycle, so the load is made under
``CONTROL`` changes ``weight_auto``               the old setting.
Read of ``DROP_COUNT`` or ``STATUS`` while they   The value of the cycle in which the core performs the read; all 16
change                                            bits come from that cycle.
Write to ``DROP_COUNT`` in the cycle of a drop    The count becomes 1: the clear comes first, the drop is counted.
Symbol into a full output buffer                  Dropped and counted; the buffer's content is unchanged.
Symbol while the read side is in reset            Dropped and counted.
Register transfer during a reset                  Not acknowledged; see the register port above.
Write of 1 to ``acq_enable`` while it is 1        Changes nothing; the acquisition goes on.
Write of 1 to ``STATUS`` bit 14 in a cycle in     The flag stays set: the set wins over the clear.
which bit 13 is 1
Write of ``acq_enable`` 1 to 0                    The controller stops in the next cycle; offsets, loop enables, mask,
                                                  phase and weights keep their values and become the registers': the
                                                  values that the channels and the combiner take in the cycle after
                                                  the write.
================================================  ===================================================================

When ``acq_enable`` goes from 1 to 0, ``OFFSET_K``, ``MANUAL`` and the
``WEIGHT`` registers take those values, so neither the channels nor the
combiner move.

Deep-alignment derivative
-------------------------

The derivative (``mrc_top_deep`` with four ``mrc_channel_deep``) has the
base's ports, pins by edge, clocks, budgets and register map, with these
differences (the specification's section on the derivative gives the
function):

=================================  ===========================  ===========================
Item                               Base                         Derivative
=================================  ===========================  ===========================
Partition port ``delay_offset``    in, 10 bits                  in, 11 bits
``OFFSET_K`` (0x10 + K)            bits 9:0                     bits 10:0, bits 15:11 read 0
``REVISION`` (0x0B)                0x2100                       0x3000
Alignment range                    1,024 samples: 6.40 us at    2,048 samples: 12.80 us at
                                   160 MHz, 7.47 us at 137 MHz  160 MHz, 14.95 us at 137 MHz
Buffer output after a              from cycle m + 4             from cycle m + 5, with up to
``delay_offset`` change in m                                    two invalid outputs (m + 5,
                                                                m + 6)
Sweep of one channel, 16 lags      20,544 cycles                41,024 cycles
=================================  ===========================  ===========================

A write of a value above 2,047 to ``OFFSET_K`` keeps bits 10:0. Two departures
from the requirements are by design: the 512 x 32 banks with 2,048 samples
(item 1) and the 11-bit offset (item 4).
