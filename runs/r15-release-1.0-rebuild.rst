r15: release 1.0 rebuilt from main
==================================

Main's flow now carries a switch, ``FLOW_RELEASE``. At 1.0 it builds the
stage scripts of release 1.0 that the candidate changed, kept byte for byte
in ``flow/release-1.0``, and every other stage script is shared. r15 is one
``make signoff`` with the switch at 1.0, from a clean checkout of commit
3179612 on an empty build folder, on eight threads. It shows that main
rebuilds r12.

Result
------

The sign-off ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dtc_engine: 30 passed; not applicable: frozen, antenna, levels, faults

It has one pass more than r12, since ``rebuilt`` (the committed views
against the build) was added after r12. The own checks passed as well::

    SCAN CHECK PASS
    RESET X CHECK PASS
    registers at SS, late: insertion delay 374.5 ps (median), spread 96.0 ps over 9423 registers
    merge loop, u_union root to root                213.9 ps  (u_union.root_q[11][4]_reg/D)
    fold stage, into u_union sums                    26.2 ps  (u_union.radius_sum_q[32][11]_reg/D)
    row loop, u_labeler row registers               159.4 ps  (u_labeler.carry_carry_q[13][17]_reg/D)
    SLVT share 2.0% of 88242 cells, within 25%

The 15 figures that ``runs/signoff.csv`` records for r12 come out the same
to the digits recorded there, among them setup +16.35 ps, hold +10.35 ps, 27.774 mW,
7.371 mW of clock power, 88,242 placed cells.

Stage by stage
--------------

Each stage's hash file lists the content hash of every input. Compared
with r12's, the input databases of every stage are the same, from the
synthesized netlist to the final DEF and the views' database, with one
exception. ``5_1_grt.odb`` differs in a few bytes at the same size, and the
detailed route that reads it wrote the same ``5_2_route.odb`` as r12. The
netlists of the views have r12's SHA-256. The GDS differs from r12's only
in the date stamps of its records (1,122 bytes), and the SPEF only in its
``*DATE`` line.

The run took longer than r12 because two more flow runs shared the machine:
global route 1,638 s and detailed route 3,500 s on eight threads.

What was not run
----------------

Release 1.0's own commit, 10bbc9f, was not built again in this run. r15
builds from main, whose 1.0 scripts have the same content as those of
10bbc9f. In later commits the stitch and final stages of 1.0 read their
scripts from ``flow/release-1.0`` too, so a 1.0 build in r15's folder would
redo the stages from the stitch on: the paths of their inputs changed, not
the content.
