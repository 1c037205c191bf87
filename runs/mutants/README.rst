Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. Both come from the
release run R11 on the RTL of release 2.0: ``mrc_channel.csv`` with the
partition testbench and ``mrc_top.csv`` with the system testbench and
release 2.0's case files, both at 6.25 ns. The draw follows the RTL's
text, so release 2.0's differs from release 1.3's. The partition catches
26 of 30 and 17 of 20, the top 27 of 30 (bar 26) and 20 of 20. In the
earlier release run R10, before release 2.0's stimulus of ``loops`` and
``bursts``, the top caught 25 of 30: mutants 6 and 22 survived. Sign-off names only the first run
that fails, and which run that is can change between invocations.
