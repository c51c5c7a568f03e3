r20: two events in flight, a trial up to global route
=====================================================

r20 is the change that takes events ending 255 cycles apart (branch
``events-255``, commit 8bb566e, built on main's a1bba20), run on an empty build folder from synthesis into global
route, on four threads to detailed placement and eight after, to see what the
change costs in cells, area and timing before the next layout. It was meant to
stop after global route, because the label-table fault stays open and the next
layout is to carry both mends, and it was stopped during global route's hold
repair, once the cell count was clear. An earlier start of the same flow on commit
7038d7a (r20a) was taken to detailed placement only. The branch was not
kept. The change was built again on main, with the same schedule and narrower
queue entries, as commit f4aaaa3 (run r22).

Why
---

The change holds the next event's queue entries behind the last event's while
it drains and resolves. Both queues went from 64 to 128 entries, resolve keeps
the start rows in a bank for each buffer, and every event keeps its own
records and configuration snapshot. That is about 3,100 more flip-flops, in the
channel that already held most of the logic, inside the outline fixed at RTL
freeze.

Result
------

Synthesis, per unit (cells):

================== ======== ======== ========
Unit               r19      r20      Change
================== ======== ======== ========
Deposit queue      11,110   15,690   +4,580
Merge queue        5,840    7,795    +1,955
Resolve            7,241    9,629    +2,388
Union engine       16,949   15,580   -1,369
Labeler            30,126   30,253   +127
Other              11,821   12,313   +492
Whole block        83,087   91,260   +8,173
================== ======== ======== ========

Flip-flops rose from 9,423 to 12,535. The union engine lost its start rows to
resolve.

r20a placed the first version at -143.5 ps after repair. Its worst path ran
from the register that selects the resolved event's buffer through the
start-row bank select, the eligibility pass's step select and the histogram
lookup (1,241 ps against 1,098). The next paths, at up to -55 ps, ran from
the queues' push valids through the compaction and the push cut, where the
level of the table's event was a subtraction of the held entries from the
total. Commit 8bb566e registers the lane's start row a cycle ahead of the
histogram lookup (the pass takes one more cycle of the 63 it has) and keeps
the table event's level in a register of its own. r20 then placed at
+1.2 ps::

    --- after repair
    worst slack max 1.2
    Design area 15975 um^2 66% utilization.

``make report-utilization`` and ``make report-loops`` on r20's detailed
placement::

    cells 94726, cell area 14757.1 um2, taps 94.1 um2, SRAMs 1123.6 um2, core 24149.3 um2
    utilization 65.8% (cells and SRAMs), 66.2% with taps
    merge loop, u_union root to root                180.5 ps  (u_union.root_q[22][1]_reg/D)
    fold stage, into u_union sums                    48.6 ps  (u_union.radius_sum_q[41][11]_reg/D)
    row loop, u_labeler row registers               232.1 ps  (u_labeler.carry_sum_q[1][7]_reg/D)

The clock tree stage inserted 1,805 hold buffers (r19: 1,253) and ended at
-9.5 ps setup and +5.0 ps hold, at 68% utilization. Global route had no
overflow:

    M2   60.04%   M3   61.57%   M4   45.11%   M5   36.33%   M6   29.01%   M7   14.53%
    Total 44.45%, overflow 0 / 0 / 0

and read -149.5 ps setup and -28.7 ps hold on its wires before its repair.
The repair added 1,281 slew buffers, reached -8.8 ps setup on 61 endpoints,
and then found 5,215 endpoints with hold violations, against r19's 3,258,
which took 3,176 hold buffers. The run was stopped there.

.. image:: images/r20_placement.png

The placement (west strip blue, channel green, table red, resolve and output
purple, repair and clock cells grey, SRAMs orange) fills the core. The channel,
sized for 47,711 cells at the freeze, now spreads past SRAM column B and pushes
the table to the north-east, where r18 left white space round every region.

Before and after
----------------

==================================== ============== ==============
Figure                               r19            r20
==================================== ============== ==============
Cells, synthesized                   83,087         91,260
Flip-flops                           9,423          12,535
Cells, detailed placement            --             94,726
Cells after the clock tree           --             97,317
Utilization after the clock tree     --             67.2%
Hold buffers at the clock tree       1,253          1,805
Hold endpoints at global route       3,258          5,215
Global route overflow                0              0
Merge loop, fold, row loop (placed)  --             +180.5, +48.6, +232.1 ps
==================================== ============== ==============

What it means
-------------

The change does not fit the block as it stands, and it is not merged into
main. The floorplan check of CI holds the starting utilization at the frozen
outline to 52% +- 2, and the change reads 59.5% there (CI on a clean clone of
the merge, 847 s, which passed the model, bench, coverage, mutants and unit
benches). That leaves the mends about two points, some 460 um2 of cells, over
the frozen netlist. After the clock tree r20 held
97,317 cells, and global route adds 1,281 slew buffers and, at about one
buffer per hold endpoint as in r19, some 5,000 hold buffers: about 103,600
cells, over the ceiling of 100,000, at about 69% utilization. The label-table
mend will need cells of its own as well. So the next layout has to take cells
back: fewer hold buffers (most sit on scan links and short paths that only the
20 ps hold margin at global route asks for), and cheaper storage for the held
entries or a shorter hold. The worst path after global route's repair ran from
the buffer select of resolve's start-row banks (-320.8 ps before the repair),
so resolve should keep its own copy of that select, and the floorplan has to
give the channel more of the core.

Not checked
-----------

Nothing after global route: no detailed route, extraction, sign-off, power or
drop. The timing figures rest on placement and global-route estimates, and
those of paths into and out of the SRAMs on the abstract SRAM model.
