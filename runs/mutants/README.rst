Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. Both come from the
release run R4 on the RTL of release 1.1: ``mrc_channel.csv`` with the
partition testbench and ``mrc_top.csv`` with the system testbench. The
partition's sign-off S10 and the top's mutant run M1 gave the same
verdicts. Sign-off names only the first run that fails, and which run that
is can change between invocations.
