Mutant draws
============

Each table is sign-off's ``mutants/mutants.csv`` of one run, copied as it
was written: the mutant's number, its draw (``all`` or ``control``), the
verdict, the run that failed first and the change. Both come from the
release run R6 on the RTL of release 1.2.1: ``mrc_channel.csv`` with the
partition testbench (with the wind phases of ``loops_low``) and
``mrc_top.csv`` with the system testbench (with the fade-flag scenarios of
``reset_reg``). The mutant run M4 and the sign-off run S14 gave the same
counts and survivors at the top. Sign-off names only the first run that
fails, and which run that is can change between invocations.
