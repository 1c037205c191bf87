Partition placement: setup repair at placement
==============================================

The first placement of the full-size partition, on the stacked SRAM floorplan
(core 1,247.52 x 623.70 um at 52% from the first synthesis), read -1.46 ns of
setup at the slow corner in the flow's own timing. The worst paths ran from
the NCO phase register through the sine table into the rotator products,
which synthesis had built with slow ripple adders because it met its own
wire estimate by 0.16 ns.

The placement stage now repairs setup at the slow corner after the scan
stitch and the second global placement, with the ports and the wide nets
buffered first. The same netlist then placed at +0.608 ns with no negative
endpoint.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Setup WNS, slow, flow mode  -1.46 ns     +0.608 ns
Setup TNS                   not kept     0
Cell area                   not kept     260,403 um2
Utilization (placed)        not kept     58.2%
==========================  ===========  ===========

The before figure comes from a working copy of the flow that was not
committed; only the after run can be repeated from the commit named in the
runs table. Hold was not judged at this stage.
