r18: release 1.2
================

r18 is one ``make signoff`` from a clean checkout of commit 0a5cf94 on an
empty build folder, on eight threads. Against release 1.1 (r16) it adds the
spare islands to the base layers and writes the GDS and the SPEF with fixed
dates. The RTL, the constraints and every other setting are 1.1's.

Result
------

Every stage came through at its first try, in 1 h 51 min up to the views.
The sign-off ended::

    SIGNOFF FAIL dtc_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` compares the build with 1.1's committed views, and 2 of its 5
items differ (the two Liberty views), which it does on any run that changes
the layout. ``record`` passed, since every figure lies within 2% of 1.1's.
The make stops at a failed sign-off, so ``make own-checks`` was run on its own
on the same build, and passed::

    SCAN CHECK PASS
    RESET X CHECK PASS
    registers at SS, late: insertion delay 310.6 ps (median), spread 62.8 ps over 9423 registers
    merge loop, u_union root to root                214.5 ps  (u_union.root_q[42][4]_reg/D)
    fold stage, into u_union sums                    26.5 ps  (u_union.radius_sum_q[43][10]_reg/D)
    row loop, u_labeler row registers               165.5 ps  (u_labeler.carry_carry_q[13][17]_reg/D)
    SLVT share 1.3% of 89398 cells, within 25%
    utilization 58.2% (cells and SRAMs), 58.6% with taps
    SPARES PASS: 45 islands, 858 spares (0.96%), +0.51 points, reach 15.12 um (21.38 um Manhattan)

Spare cells
-----------

The placement stage put 45 islands on the 9 x 5 grid, 23 of them with the
dense kit, 858 spare cells and 135 tie cells in all::

    spare cells: 858 in 45 islands (23 dense), 1.14% of 74937 cells, 107.3 um2

The share is taken over the cells of that stage. Over the final 89,402 cells
other than fillers and taps it is 0.96%. Every spare is still FIRM and
dont_touch in the final database, with its inputs tied and its outputs open,
so no repair, Vt swap or clock tree step changed one. The worst point of the
standard-cell area is the core's north-west corner, 15.12 um from island 36.
Each island is three rows high and 2.9 um (base kit) or 4.2 um (dense kit)
wide.

.. image:: images/r18_spares.png

Stage by stage
--------------

=============================== ============ ============
Figure                          r18          r16 (1.1)
=============================== ============ ============
Setup, clock tree stage         -11.8 ps     -6.6 ps
Hold buffers, clock tree stage  1,422        1,444
Setup, global route, repaired   +14.3 ps     +13.5 ps
Hold, global route, repaired    +19.2 ps     +19.1 ps
Hold buffers, global route      2,900        2,882
Overflow                        0            0
Setup, routed and extracted     +19.9 ps     +22.2 ps
Hold, routed and extracted      +8.1 ps      +9.5 ps
Pins over 304 ps after Vt swaps 0            11
Cells added by the ECO stage    0            3
=============================== ============ ============

Detailed route was clean after its sixth pass. The Vt-swap ECO swapped 10
drivers to SLVT for slew and found no setup or hold to repair, so the ECO
stage that adds cells had nothing left to do::

    slew before: 0 pins over the margin, 0 over the limit, worst 0.0 ps
    nothing to repair: no pin over the slew margin, setup and hold met

Against 1.1
-----------

At SS unless named; power at TT on the workload run. Figures that rest on the
SRAM's typical-only view are estimates (the hold figure at FF is an SRAM
input, ``u_grid0_lo.u_sram/ren_in``).

=============================== ============ ============
Figure                          r18 (1.2)    r16 (1.1)
=============================== ============ ============
Setup, worst                    +19.9 ps     +22.2 ps
Hold, worst (FF)                +8.1 ps      +9.5 ps
Data slew, worst                303.3 ps     304.0 ps
Register clock spread           62.8 ps      64.9 ps
Median insertion                310.6 ps     305.5 ps
Clock power                     6.30 mW      6.30 mW
Total power                     26.71 mW     26.71 mW
Hold buffers, both stages       4,322        4,326
Merge loop                      +214.5 ps    +220.1 ps
Fold stage                      +26.5 ps     +26.4 ps
Row loop                        +165.5 ps    +171.7 ps
Port skew                       13.3 ps      14.3 ps
Clock slew at the registers, TT 36.2 ps      36.2 ps
IR drop VDD / VSS               1.25 / 0.92% 1.25 / 0.92%
SLVT share                      1.3%         1.3%
Cells, fill and taps aside      89,398       88,382
Cell area                       12,925 um2   12,811 um2
Utilization, routed             58.2%        57.7%
=============================== ============ ============

The spares added 993 cells and 113 um2, half a point of utilization. They
moved the hold buffers by 4 (22 fewer at the clock tree, 18 more at global
route) and the spread by 2.1 ps the right way, which is within what a
different placement gives. Neither the hold-buffer target of 1.1 (fewer than
4,194) nor the plan's spread of 50 ps is met, and neither was worked on here.

Sign-off, record and release
----------------------------

After the build, on r18's folder:

* ``signoff run ... --record`` renewed ``runs/signoff.csv``. It failed only
  ``rebuilt`` against 1.1's views (28 passed, ``record`` not applicable while
  recording).
* ``make publish-views`` copied r18's views into ``views/``. The two Liberty
  models changed, and the LEF and the SDC files did not.
* ``signoff run ... --release`` at commit bf4452e, which holds both, ended::

      SIGNOFF PASS dtc_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Commit bf4452e is release 1.2. The sign-off's ``rtl`` check reports its
random-run share as compare points (392 of 29,440), where r16's record gave
registers (12 of 9,881), so the two figures do not compare.

Hashes
------

The GDS is streamed with its library and cell dates cleared, and each SPEF
has the fixed line ``*DATE "Thu Jan 01 00:00:00 1970"``, so a rebuild can be
checked against these values. Streaming r18's DEF a second time, into
another folder, gave the same GDS hash, and writing the physical views again
from r18's final database, in another folder and on four threads, gave the
same SPEF and netlist hashes. The three SPEF views are copies of one
extraction.

=================================== ================================================================
File                                SHA-256
=================================== ================================================================
``6_final.gds``                     edc1f20fee8fa2f58db6b0aed97827116ae86c98e3e8f8c45f2744036eb114aa
``views/dtc_engine.v``              c84ccce0c9d08417eedcf79c81a9ebfaa2d29c003e8845c2ca6f0bc2867b551e
``views/dtc_engine_physical.v``     4c91869c4d3eabb97e9a8f4bbb5fb03fcbeb9d239b371f00e08c7a7999ba273e
``views/dtc_engine.spef``, _ss, _ff e2d8c18b65541a4175c5589075c8475341a85cb542d56e9e40ee6a0f2bc8d8c2
``6_final.def``                     61d077293874ef4675b3ec383be309e85fc42c6739c10f67ef9cf3c69d7449c4
=================================== ================================================================

Pictures
--------

.. image:: images/r18_layout.png

.. image:: images/r18_placement.png
