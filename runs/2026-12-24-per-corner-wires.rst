Per-corner wires in the flow, and the margins they leave
========================================================

Sign-off extracts each level with the kit's pattern rules at nominal, sets
each via cut to the technology LEF's resistance (20 ohm for Via1 to Via4)
and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
one. The flow had extracted once at nominal, timed both corners on that one
SPEF, and its database held the platform's via values of 2 ohm, a tenth of
the LEF's. The top made up for it with 0.30 ns (0.45 ns in the ECO) of
setup margin and 20% on slew and load; the flat timing and the clock report
read the same nominal SPEF at both corners.

The flow now sets the LEF's via resistances, scales the platform's layer
values per corner for its estimates, and writes ``final_slow.spef``,
``final_typ.spef`` and ``final_fast.spef`` (and the same for the route and
ECO stages), read by the timer of each corner, by the partition's view of
each corner and by the flat timing. Both levels were then laid out with no
setup, slew or load margin (runs P5 and P6, the row floorplan of the
freeze) and timed by ``signoff run --only slack,electrical,clocks``
(run S5):

===========  ======================  ==============  ==============  ==========
Level        Figure                  Flow, final     Sign-off        Difference
===========  ======================  ==============  ==============  ==========
mrc_channel  setup, slow             +0.336 ns       +0.300 ns       -0.036 ns
mrc_channel  hold, fast              +0.042 ns       +0.014 ns       -0.028 ns
mrc_top      setup, slow             +0.020 ns       +0.116 ns       +0.096 ns
mrc_top      hold, fast              +0.100 ns       +0.104 ns       +0.004 ns
===========  ======================  ==============  ==============  ==========

Every slew, load and fanout met its limit at sign-off without margins
(``electrical`` passed at both levels). The partition's worst paths are
the SRAM read data into ``u_align_buffer.read_word1`` (setup) and
``u_input_register.sample`` into the SRAMs' ``A_DIN`` pins (hold at the
fast corner). Its ECO therefore keeps 0.05 ns of setup and 0.06 ns of hold
margin, which took the fast-corner hold from +0.042 to +0.098 ns in the
flow (run P11, 73 um2 of buffers). The top keeps none on setup and 0.03 ns
of hold in its ECO. The tree and global-route stages keep their 0.1 ns of
hold margin for the SRAMs' hold windows.

Flat timing of both levels before this change read the nominal SPEF at the
slow and the fast corner alike:

==========================  ======================  ======================
Flat timing, ``func``       Nominal SPEF (R1)       Per-corner SPEF
==========================  ======================  ======================
setup, slow                 +0.404 ns               see the release record
hold, fast                  +0.097 ns               see the release record
==========================  ======================  ======================

Not run here: a whole sign-off of the layouts P5 and P6, which were
replaced by the stacked top floorplan (record of 2026-12-24, spine stack)
before one was started.
