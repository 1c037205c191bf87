Kebnekaise-MRC runs
===================

Each row is one layout or sign-off run of one level. Slack is at the slow
corner (setup) and the worse of slow and fast (hold), in ns, from the flow's
own timing unless the stage is a sign-off run, whose figures are
``signoff``'s own on extracted parasitics. Area is the standard-cell area in
um2, without the SRAMs. The commit holds the scripts and RTL that the run
used. Runs that decided something have a record beside this page. Runs S3
and S4 ran on a working tree whose back-end scripts were committed unchanged
as 43b330d. The release run from a clean checkout repeats them from the
commit named in the README.

The RTL is frozen at commit 04b7d5b, after the runs above. It changed after
S4 only in one comment.

======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================
Run     Date        Commit   Level        Stage reached       WNS     TNS    Hold    Overflow  DRC    Area     Record
======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================
P1      2026-12-23  7440503  mrc_channel  placement           +0.608  0                               260,403  2026-12-23-channel-place.rst
P2      2026-12-23  7440503  mrc_top      placement           +0.811  0                               372,770  2026-12-23-top-place.rst
P3      2026-12-23  558ad46  mrc_channel  routed, GDS         +0.405  0      +0.096  0         0      277,336  2026-12-23-channel-route.rst
S1      2026-12-23  558ad46  mrc_channel  sign-off: FAIL      +0.194  0      +0.086            0      277,336  2026-12-23-channel-route.rst
P4      2026-12-24  43b330d  mrc_top      routed, GDS         +0.454  0      +0.101  0         0      408,799  2026-12-24-top-route.rst
S2      2026-12-24  43b330d  mrc_top      sign-off: FAIL      +0.398  0      +0.100            0      408,799  2026-12-24-top-route.rst
S3      2026-12-24  43b330d  mrc_channel  sign-off: PASS      +0.194  0      +0.086            0      277,336  2026-12-23-channel-route.rst
S4      2026-12-24  787524f  mrc_top      sign-off: PASS      +0.398  0      +0.100            0      408,799  2026-12-24-top-route.rst
R1      2026-12-24  04b7d5b  both         release: PASS       +0.194  0      +0.086            0               2026-12-24-release.rst
======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================

