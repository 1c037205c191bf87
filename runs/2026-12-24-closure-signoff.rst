Sign-off of the closure changes: size, supply model, exceptions
===============================================================

Both levels were signed off on the layouts that carry the per-corner wires,
the stacked spine, the byte-product multiplier, the held port nets and the
Metal1 ring around the top's SRAMs. The partition's run used the release
bars:

::

    SIGNOFF PASS mrc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults    (S6, --release)
    SIGNOFF PASS mrc_top: 31 passed; not applicable: frozen, faults, record                 (S7, --record)

S6 and S7 recorded their figures in ``runs/signoff.csv``. The first whole
sign-off of the partition on these layouts failed only its record check
(power 16.946 mW against the recorded 17.872 mW, wire length 687,540 um
against 666,090 um), which a recording run renewed; S7a, the first of the
top, is in the spine record.

Size
----

Sign-off's ``placed_cells`` counts every standard-cell instance of a routed
level except fill, decap and tap cells, so it includes clock and repair
buffers, tie cells and the top's antenna diodes (388 in S7).

============================  ===================  ===================
Figure                        Release run R1       S6 and S7
============================  ===================  ===================
Partition, placed             15,863               15,592
Top, placed                   26,133               24,870
All, 4 x partition + top      89,585               87,238
Top, synthesized              20,124               20,721
============================  ===================  ===================

The design already held more than the requirements' 81,000 placed cells at
the bottom of the accepted lag range, and each lag adds about 220 cells, so
``CORRELATOR_LAGS`` stays at 16. The top's synthesized count is 20% under
its locked ceiling of 26,000.

Supply model
------------

The top was fed over all its TopMetal2 straps. It is now fed only at the
two ends of each of its 58 TopMetal2 straps, at the core's west and east
edges (``signoff/mrc_top.power.toml``, written from the routed DEF and
compared with the layout by sign-off's ``rebuilt`` check). The partition
stays fed at its TopMetal1 pins. ``make ir-sum`` on S6 and S7:

======  ===============  ================  ================  ======
Rail    Level            R1                S6 and S7         Limit
======  ===============  ================  ================  ======
VDD     ``mrc_channel``  0.055%            0.050%            2.0%
VDD     ``mrc_top``      0.046%            0.212%            1.0%
VSS     ``mrc_channel``  0.054%            0.050%            2.0%
VSS     ``mrc_top``      0.048%            0.158%            1.0%
VDD     sum              0.101%            0.262%            3%
VSS     sum              0.102%            0.208%            3%
======  ===============  ================  ================  ======

The drop met its share with the grid as it was, so the grid is unchanged.

Exceptions
----------

``make exception-report`` on the S7 layouts:

::

    exceptions: PASS mrc_top func: 4 path exceptions in 14 calls over 649 endpoints, 18898 same-clock register checks, 0 excepted, 0 changed
    exceptions: PASS mrc_top shift: 3 path exceptions in 8 calls over 9476 endpoints, 12836 same-clock register checks, 0 excepted, 0 changed
    exceptions: PASS mrc_channel func: 0 path exceptions in 0 calls over 0 endpoints, 9108 same-clock register checks, 0 excepted, 0 changed

Sign-off counts 7 exceptions over 13,210 endpoints in S7 (12,954 in R1),
once per exception and mode; the integration notes list them.

Timing of the signed-off layouts
--------------------------------

==========================  ================  ================
Figure                      R1                S6 and S7
==========================  ================  ================
Partition setup, slow       +0.194 ns         +0.300 ns
Partition hold              +0.086 ns         +0.098 ns
Top setup, slow             +0.398 ns         +1.222 ns
Top hold                    +0.100 ns         +0.048 ns
Flat ``func`` setup, slow   +0.404 ns         +0.337 ns
Flat ``func`` hold, fast    +0.097 ns         +0.078 ns
``clk_core`` skew, slow     0.335 ns          0.273 ns
Hold buffers, top           1.76%             0.62%
Power, top (whole block)    84.5 mW           81.1 mW
==========================  ================  ================

R1's flat figures read the nominal SPEF at both corners; the new ones read
each corner's SPEF. The top's worst hold at sign-off runs from
``u_combiner.sum_q[3]`` into ``A_DIN[3]`` of an output-buffer SRAM at the
fast corner, and the partition's worst setup from ``B_DOUT[9]`` of an
alignment SRAM into ``u_align_buffer.read_word1[9]``.

SRAM-facing registers
---------------------

The registers at the SRAMs' pins do not sit next to them. In the partition
the read registers lie 166 um (bank 1) and 185 um (bank 0) from their
``B_DOUT`` pins at the median, up to 618 um, and the input register 303 um
from ``A_DIN``. In the top the combiner's sum registers that drive the
output buffer's ``A_DIN`` lie 507 to 1,108 um from them. Both levels meet
timing with that, so neither a placement group at the pins nor a planned
delay at the SRAM clock pins was tried; they remain the moves for a later
change that tightens these paths.
