Kebnekaise-MRC runs
===================

Each row is one layout or sign-off run of one level. Slack is at the slow
corner (setup) and the worse of slow and fast (hold), in ns, from the flow's
own timing unless the stage is a sign-off run, whose figures are
``signoff``'s own on extracted parasitics. Area is the standard-cell area in
um2, without the SRAMs. The commit holds the scripts and RTL that the run
used. Runs that decided something have a record beside this page.

======  ==========  =======  ===========  ==================  ======  =====  =====  ========  =====  =======  ==============================
Run     Date        Commit   Level        Stage reached       WNS     TNS    Hold   Overflow  DRC    Area     Record
======  ==========  =======  ===========  ==================  ======  =====  =====  ========  =====  =======  ==============================
RUNS_TABLE
======  ==========  =======  ===========  ==================  ======  =====  =====  ========  =====  =======  ==============================
