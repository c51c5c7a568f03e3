r12a: trunk wires buffered (trial)
==================================

A trial from r12's detailed placement (``3_4_place.odb``, the same file to
the byte), run by hand with four threads while r12 was routing: the clock
tree step of commit 9a46c77 with ``-distance_between_buffers 30`` added to
``clock_tree_synthesis``, then ``flow/global_route.tcl``,
``flow/detail_route.tcl`` and ``flow/extract.tcl`` of the same commit (the
last two with eight threads, after r12 had finished). It got no ECO, fill
or sign-off.

Why
---

``make report-clock-groups`` on r12's clock tree database (placement
estimates, late arrivals at SS with the derates) shows where the register
spread comes from::

    registers 9423, late arrival at SS, ps: spread 92.1
      percentile    0    363.1
      percentile    1    386.0
      percentile   50    414.7
      percentile   99    449.1
      percentile  100    455.2
    gate  u_union.g14934        7   363.1   363.2   363.3 gate CLK 278.4
    ...
    gate  u_merge_queue.g4872  14   453.2   454.3   455.2 gate CLK 342.9

The registers of each free leaf lie within 6.7 ps of each other; the leaves
and the gates differ. The free registers alone span 69.0 ps (382.4 to
451.4). The latest free leaf, ``clknet_leaf_73_clk_regs``, hangs on
``clknet_4_6_0_clk_regs``, a fourth-level trunk net whose BUFx12f drives ten
leaf buffers and a dummy load (CKINVDCx20) spread over 66 by 31 um. Its leaf
buffer, at the far end, takes 85.5 ps where the earliest leaf's takes
37.2 ps: it sees the slow edge at the end of the long trunk wire. The gates
differ the same way one level up: the union gates' clock pins are reached at
278 ps, the latest merge-queue gates' at 343 ps.

``-distance_between_buffers`` makes the tree builder put buffers on its
wires at that spacing, so no trunk wire is left long.

Result
------

============================================ ============ ============
Figure                                       r12          r12a
============================================ ============ ============
Clock buffers in the register tree           163          171
Register spread at SS, clock tree stage      92.1 ps      67.0 ps
Registers between 1st and 99th percentile    63.1 ps      49.6 ps
Median register arrival at SS                414.7 ps     419.7 ps
Free registers' spread                       69.0 ps      60.8 ps
Setup after the clock tree repair            -11.6 ps     -44.3 ps
Hold after the clock tree repair             -13.6 ps     -7.5 ps
Setup, global route (repaired)               +8.7 ps      +15.8 ps
Hold, global route (repaired)                +19.3 ps     +18.4 ps
Hold buffers at global route                 2,503        2,997
Overflow at global route                     0            0
============================================ ============ ============

Routed and extracted, before any ECO (``make report-clock-tree`` and
``report-clock-groups`` on ``5_2_route.odb`` with ``5_2_route.spef`` of
each run; detailed route of r12a ended with 0 violations):

============================================ ============ ============
Figure, routed                               r12          r12a
============================================ ============ ============
Register spread at SS                        96.0 ps      63.6 ps
Free registers' spread                       44.1 ps      39.8 ps
Clock gates' own clock pins, spread          66.7 ps      53.9 ps
Median register insertion at SS              374.5 ps     384.4 ps
Setup, extracted                             +16.3 ps     +13.1 ps
Hold, extracted                              +6.6 ps      -3.5 ps
============================================ ============ ============

In r12 the routed spread comes mostly from the gates: the free registers
span 44.1 ps, the gated ones 96.0 ps, and the gates' own clock pins 240.4
to 307.0 ps. Buffering the trunk wires narrows all three, and the whole
spread by a third, for 10 ps more insertion. Hold, though, reads -3.5 ps
before the ECO, against +6.6 ps in r12, and the hold repair at global route
inserted 494 more buffers; we have not found why a narrower spread asked
for more hold repair. The ECO's Vt swaps were not run on r12a, so whether
they mend that hold is not known. The trial is not in the released flow,
and neither run meets the budget of 50 ps.
