Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. ``mrc_channel.csv`` comes
from the partition's sign-off run S10 (partition testbench) and
``mrc_top.csv`` from the top's mutant run M1 (system testbench), both on the
RTL of release 1.1. Sign-off names only the first run that fails, and which
run that is can change between invocations.
