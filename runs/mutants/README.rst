Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. Both come from the
release run R13 of release 2.0.1: ``mrc_channel.csv`` with the partition
testbench and ``mrc_top.csv`` with the system testbench and release 2.0's
case files, both at 6.25 ns. The draw follows the RTL's text. The shared
units of release 2.0.1 take the derivative's offset width as a parameter,
so the top's draw differs from release 2.0's (R11) in the mutants set
aside, while the netlists are the same. The partition catches 26 of 30 and
17 of 20, the top 27 of 30 (bar 26) and 20 of 20, as in R11. Sign-off names
only the first run that fails, and which run that is can change between
invocations.
