Top placement: no region for the weight engine
==============================================

The plan puts the correlator and the weight engine in the west half of the
spine. A first top placement held both to that half with a placement region.
It read -3.09 ns of setup at the slow corner, against +0.36 ns for the same
netlist without the region. The cause was the buffers that timing repair
adds: they join no region, so they were legalized outside it, far from the
registers that they drive, and the multiplier's nets grew long.

The region was removed, and the top placed at +0.811 ns. The weight engine's
registers then sit east of the middle (median x about 1,474 um of 2,601 um)
and partly on both sides of the output buffer's SRAM row, whose nets detour
over the macros. At global route this costs -5.8 ns before repair (see the
routed top's record), which repair and the ECO recover.

=====================  =========  ==========
Figure                 Region     No region
=====================  =========  ==========
Setup WNS, slow        -3.09 ns   +0.36 ns
=====================  =========  ==========

Not tried: a region that is sized for the weight engine together with its
repair buffers, or repair inside the region after legalization. Both runs
came from working copies that were not committed.
