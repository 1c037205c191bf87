Dry run D1: a metal-only revision step on release 1.2's top
============================================================

Release 1.2 gives every bit of ``REVISION`` a tie cell of its own with the
opposite tie cell beside it, and the flow a metal-only ECO stage. D1 tried
both on a scratch copy of release 1.2's routed top: the metal revision
stepped from 0x00 to 0x01, so that the register reads 0x1201. It is not a
release, and it ran on the working tree of commit 0127eee, whose layout
scripts and RTL equal those of the release commit 830ad93.

What ran
--------

``make metal-dry-run THREADS=4`` copied ``build/mrc_top/`` to
``build/metal-dry-run/`` and wrote the patch with
``scripts/metal_revision_patch.py``. Bit 0 had one load, so the patch is a
single line::

    metal_rewire {eco12_1523} A1 {rev_alt_0_out}

The metal-only stage applied it in 45 seconds with the GDS merge. It moved
the pin from the net of ``u_register_file.u_revision.g_bit[0].u_bit._1_``
(a low tie) onto that of ``rev_alt_0`` (the high tie beside it), routed the
two touched nets again, and found every one of the 73,506 instances with
its master, place, orientation and status, and no untouched net with a pin
more or less. The router also redrew one untouched net, ``spare_g02_lo``,
in metal. Synthesis of the RTL with ``REVISION_METAL`` set to 0x01 gave the
netlist for the equivalence check (``build/metal-dry-run-synth/``); the RTL
files themselves were not edited, since the parameter is the register's
only source of the value.

``make signoff-metal-dry-run`` ran ``signoff/mrc_top_metal_dry.toml``, the
dry run's own configuration, with ``--only frozen,equiv,timing,decks``. Its
``[frozen]`` section starts at release 1.2's final DEF and keeps
``base_layers``, ``placement``, ``ports``, ``pins`` and ``outline``, and
lists TopMetal2, which holds only the grid's top straps, as a layer that
must not change.

========================  =======================================================
Check                     Result
========================  =======================================================
``frozen``                6 of 6: base layers, placement, ports, pins, outline
                          and TopMetal2 unchanged; 0 cells added, removed,
                          resized or moved, 3 nets routed again
``equiv``                 3,033 of 3,033 registers and 50 of 50 outputs proved
                          equal to the netlist synthesized at 0x01
timing                    setup +0.240 ns, hold +0.050 ns, as release 1.2
DRC, LVS                  clean (3 of 3, 11 of 11)
========================  =======================================================

Lines of its report are in ``excerpts/metal_dry_run.txt``.

What went wrong first
---------------------

The first dry run, on an earlier layout of the top, failed ``equiv`` on
read-data bits 0 and 2, and so did the release top itself against its own
netlist: the functional patch had reused start nets that random vectors
could not tell apart from the new ones. The patch now copies its cones
whole (design review case 35), and both pass. The first LVS of the dry run
stopped because the partition had not been signed off in that build
folder; it passed once the partition's sign-off had run.

Not checked
-----------

The dry run ran the checks that the plan names and no others: not the
bench, gate simulation, mutants, ``rtl``, power, IR or the project's own
checks. Its netlist was not simulated, so 0x1201 rests on the equivalence
proof against the netlist synthesized at 0x01, whose RTL reads 0x1201.
