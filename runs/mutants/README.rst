Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. Both come from the
release run R5 on the RTL of release 1.2: ``mrc_channel.csv`` with the
partition testbench and ``mrc_top.csv`` with the system testbench. The top's
draw holds the same mutants at the same places as release 1.1.1's, with line
numbers moved by the ``REVISION`` parameters. The mutant runs M2 and M3 and
the sign-off runs S11 and S12 gave the same counts and survivors. Sign-off names only the first run that fails, and which run that
is can change between invocations.
