r25: release 1.3
================

r25 is main with the close end-of-events (f4aaaa3), the configuration-error
rule and the shift-mode constraints, laid out on eight threads from an empty
build folder. It is ``make signoff`` of commit 4f84c72, which spreads the
cells again after the placement repair, and again from the cell ECO on at
commit 83ea8ac, whose ECO gives each load of the shared tie cell a tie of
its own. Every stage up to the Vt-swap ECO is 4f84c72's, and no input of a
stage before the cell ECO changed between the two commits.

Placement and global route
--------------------------

The second global placement after the repair held the deposit queue's band
where r24 had packed it to 86-90% (``scripts/report_density.tcl``, cell area
by 6 um strip over the core height)::

    x (um)                     128-134  134-140  140-146  146-152  152-158
    r24, detailed placement      70.7     90.5     86.2     86.1     46.7
    r25, detailed placement      74.0     70.6     73.0     65.0     45.2
    r25, global route            79.0     74.5     77.7     73.9     49.3

.. image:: images/r25_placement.png

=============================== ============ ============ ============
Figure                          r25          r24          r22b
=============================== ============ ============ ============
Setup, detailed placement       -2.7 ps      -4.5 ps      -4.4 ps
Setup, clock tree stage         -9.9 ps      -8.0 ps      -6.2 ps
Hold buffers, clock tree stage  1,298        1,530        1,391
First global route, M2 / M3     58.2 / 58.2% 58.7 / 59.3% 58.6 / 58.5%
Setup, end of global route      -0.4 ps      -541.8 ps    +13.6 ps
Hold, end of global route       +12.0 ps     -179.3 ps    +10.1 ps
Hold buffers, global route      1,219        6            1,459
Cells, end of global route      97,639       98,244       97,350
Overflow                        0            0            0
=============================== ============ ============ ============

The global route ended inside the stop limits (-30 ps setup, -10 ps hold).
The worst setup path left, -0.4 ps, is within the repair's 15 ps margin.

Detailed route
--------------

The detailed route was clean after its eighth pass, in 3,030 s::

    59560 16141 15342 701 65 5 5 0

So the repair stage had nothing to do. r22b had gone 74463 27001 25221 3020
1098 599 and stalled at one violation beside column B.

ECO stages
----------

On extracted wires the routed block met setup (+12.0 ps) and hold (+5.7 ps).
The Vt-swap ECO moved 15 drivers to SLVT for slew and left 164 pins over its
5% margin and 36 over the limit of 320 ps, all of them the 42 loads of one
tie cell. Synthesis maps every constant to a single tie of each kind, and the
low one, placed by the ``scan_out`` ports it drove before the stitch, fed
inputs of the union engine up to 170 um away. The first pass of the cell ECO
added 22 buffers for slew and left those pins as they were, and the sign-off
of that database failed only ``electrical`` (36 pins, worst 619 ps at FF)
besides ``rebuilt`` and ``record``, which compare with release 1.2.

Commits 57668a2 and cc1f69c give each load of a shared tie a tie of its own
in the cell ECO. Its second pass added 42 ties and the same 22 buffers,
removed the old tie, moved no other cell, and routed 75 nets again:
the first attempt of five passes came down to none::

    492 52 33 5 0

A first try of the tie split, without the padding of commit 83ea8ac, placed
one tie against the cell it feeds at (179.2, 3.2) um, and three attempts kept
one M2 short between the tie's net and that cell's neighbour net. It was
stopped, and the padding gives each new tie a free site on either side.

Result
------

The whole sign-off of the final database, both modes and every corner,
failed only the two checks that compare with release 1.2::

    SIGNOFF FAIL dtc_engine (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``make publish-views`` copied r25's views into ``views/``, ``signoff run
--record`` on r25's build renewed ``runs/signoff.csv`` (15 figures, ``SIGNOFF PASS``, 29 passed, with the record not compared), and
``--release`` on the same build then ended::

    SIGNOFF PASS dtc_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Commit 450457d holds those views and figures, and is release 1.3.

The own checks pass on the final database::

    SCAN CHECK PASS
    SCAN TIMING PASS: every SI pin and scan_out port is timed in the shift mode
    RESET X CHECK PASS
    registers at SS, late: insertion delay 307.2 ps (median), spread 70.9 ps over 12126 registers
    merge loop, u_union root to root                338.2 ps  (u_union.root_q[28][1]_reg/D)
    fold stage, into u_union sums                    71.6 ps  (u_union.radius_sum_q[3][11]_reg/D)
    row loop, u_labeler row registers               126.5 ps  (u_labeler.carry_carry_q[13][5]_reg/D)
    SLVT share 2.2% of 98695 cells, within 25%
    utilization 67.0% (cells and SRAMs), 67.4% with taps
    SPARES PASS: 45 islands, 858 spares (0.87%), +0.51 points, reach 16.89 um (23.73 um Manhattan)

Worst paths and limits at sign-off (SS unless named)::

    setup/func/SS   +12.0 ps  u_merge_queue.pop_data_q[0][3]_reg/QN to u_union.deposit_radius_q[0][6]_reg/D
    hold/func/FF     +5.7 ps  u_deposit_queue.entry_q[1][83]_reg/QN to u_deposit_queue.entry_q[8][57]_reg/SI
    hold/func/SS    +20.4 ps  u_deposit_queue.entry_q[3][177]_reg/QN to u_deposit_queue.entry_q[15][21]_reg/SI
    setup/shift/SS  +5.88 ns  scan_en to u_union.g16218/SE
    slew/func/SS    302.8 ps  u_labeler.g17287/A1 (at most 320)
    clock slew/TT    37.9 ps  u_merge_queue.entry_q[5][44]_reg/CLK (at most 60)
    port skew/SS     31.6 ps  (at most 58.8)
    drop/VDD        1.35 %    9.47 mV at u_grid0_hi.u_sram
    drop/VSS        1.26 %    8.8 mV at u_grid0_hi.u_sram
    power/TT        29.18 mW  on the workload run, 8.66 mW in the clock

Against release 1.2
-------------------

=============================== ============ ============
Figure                          r25 (1.3)    r18 (1.2)
=============================== ============ ============
Cells synthesized               91,077       83,110
Cells placed                    98,695       89,398
Utilization, routed             67.0%        58.2%
Wire length                     846,552 um   720,510 um
Setup, SS                       +12.0 ps     +19.9 ps
Hold, FF                        +5.7 ps      +8.1 ps
Hold buffers                    2,517        4,322
Register insertion, median      307.2 ps     310.6 ps
Register spread                 70.9 ps      62.8 ps
Power, TT, workload             29.18 mW     26.71 mW
Clock power                     8.66 mW      6.30 mW
IR drop, VDD / VSS              1.35 / 1.26% 1.25 / 0.92%
=============================== ============ ============

The netlist is larger because of the close end-of-events (about 8,100
cells, mostly the 128-deep queues), and the hold buffers fell because the
global-route hold repair takes its margin by kind of endpoint (run r21).
The spread grew from 62.8 to 70.9 ps and stays open.

Hashes
------

The GDS is streamed with its dates cleared and each SPEF has a fixed
``*DATE``, so a rebuild can be checked against these values. The three SPEF
views are copies of one extraction.

=================================== ================================================================
File                                SHA-256
=================================== ================================================================
``6_final.gds``                     29682663b9cbb8927e5ff0640a2c0790a91e9578294b0c2ff17d6033c3b2f7e7
``views/dtc_engine.v``              cb580e69560c30cc6addf63d24e3786fe923a04904d04b3126945b7bbc33369d
``views/dtc_engine_physical.v``     4a7171d3c1d1d87f9392e590a09827ebef872384b6d35e518a5df3bd134dff4f
``views/dtc_engine.spef``, _ss, _ff 4683234794af02f5b8e976e96c83d070da13d41b6211a472d2d0a40275984cfa
``6_final.def``                     1ddebee586337278865ca8f89dabb3be0c585ef004ffd6c136f039d3fb0ed7ef
=================================== ================================================================

.. image:: images/r25_layout.png

Not checked
-----------

r25 was not built again from a clean checkout of the release commit in one
command: its stages up to the Vt-swap ECO come from 4f84c72 and the rest
from 83ea8ac, and the stage hashes show that no input of the earlier stages
changed between the two. A rebuild was not run to confirm the hashes above.
Paths into and out of the SRAMs, and the SRAMs' power and drop, rest on the
SRAM's typical-only abstract view and are estimates. The label-table fault
is not mended, and its two bench events fail on this RTL as listed misses.
