r22: ends 255 cycles apart, a trial up to global route
=======================================================

r22 takes main's RTL with the end-of-event mend (commit f4aaaa3) from
synthesis into global route, on an empty build folder, to see what the change
costs in cells, area, timing and routing before the next layout. It ran on
six threads with the flow of f4aaaa3, whose inputs it matched file for file.
r22b is the same netlist on the floorplan of the next commit, from the
floorplan stage on.

Why
---

An event may now end 255 cycles after the last one, so the next event's scan
runs while the last one drains and resolves. Both queues went from 64 to 128
entries, because the next event's entries wait behind the last event's until
the table passes at the release, and every buffer keeps its own start rows,
record and configuration snapshot. Queued labels take six bits instead of
seven, which took back about 1,200 cells against a first synthesis.

Synthesis
---------

================== ======== ======== ========
Unit (cells)       r19      r22      Change
================== ======== ======== ========
Deposit queue      11,110   15,110   +4,000
Merge queue        5,840    7,079    +1,239
Union engine       16,949   18,584   +1,635
Resolve            7,241    8,131    +890
Labeler            30,126   30,214   +88
Other              11,821   12,037   +216
Whole block        83,087   91,155   +8,068
================== ======== ======== ========

Flip-flops rose from 9,423 to 12,126. The union engine holds the second bank
of start rows. The floorplan read 58.5% starting utilization of the frozen
core (r19: 52.1%), which ``signoff/pending`` lists as a miss.

r22: the queues across column B
-------------------------------

Detailed placement met timing (0.0 ps after repair) with 93,885 cells at
64.4%::

    cells 93885, cell area 14432.4 um2, taps 94.1 um2, SRAMs 1123.6 um2, core 24149.3 um2
    utilization 64.4% (cells and SRAMs), 64.8% with taps
    merge loop, u_union root to root                218.7 ps  (u_union.root_q[31][5]_reg/D)
    fold stage, into u_union sums                    98.3 ps  (u_union.radius_sum_q[41][11]_reg/D)
    row loop, u_labeler row registers               147.4 ps  (u_labeler.carry_carry_q[14][18]_reg/D)

The clock tree added 556 clock buffers and 1,595 hold buffers (r20: 1,805)
and ended at -0.1 ps setup and +4.9 ps hold with 95,166 cells at 66%. Global
route then ran all 50 of its extra iterations and stopped with overflow::

    M2   57.52%  25    M3   61.89%   3    M4   45.17%  76
    M5   40.70%   2    M6   28.50%  56    M7   17.53%   5
    Total 45.19%, overflow 167
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 121 congested tiles lay between x = 120 and 150 um, the east
end of the channel and SRAM column B (x = 141.8 to 150.2 um), over the full
height. 2,085 nets crossed x = 146 um on the clock-tree database, 897 of them
driven in the deposit queue and 282 in the merge queue, and 287 of the 441
long-wire buffers on crossing nets fed the deposit queue. The queues had been
placed on both sides of column B.

The cause is in the floorplan. It places the columns from regions sized at
70% density, and the table region was square, 58.7 um wide over half the core
height. With the channel now 107 um wide at 70%, the gaps beside the columns
shrank from 21.4 um in all (r19) to 2.5 um, and 0.7 um on the pin side of
column B. East of column B the table and the east strip filled 42% of their
74 um, while the channel and its repair cells had more than 70% of theirs,
so the placer moved queue cells east across the column.

The fix is to size every region over the full core height (commit
a7ba3a8): the table region then needs 31.8 um, and the 29 um freed
widen the gaps, which moves column B about 19 um east.

.. image:: images/r22_placement.png

The placement (west strip blue, channel green, table red, resolve and output
purple, repair and clock cells grey, SRAMs orange) shows the channel's cells
on both sides of column B.

r22b: the full-height floorplan
-------------------------------

r22b is one ``make signoff`` of a clean checkout of commit a7ba3a8, which
also carries the hold margins by endpoint of run r21, on eight threads into
an empty build folder. Synthesis gave the same netlist. Column B now starts
at x = 161.1 um, 19.3 um further east, and the gap on its pin side is 8.5 um.

.. image:: images/r22b_placement.png

The channel's cells now stay west of column B, and 217 nets cross the column
after placement (r22: 2,085). Detailed placement ended at -4.4 ps with 93,842
cells at 64.3%, and the table came out compact without the square region::

    merge loop, u_union root to root                295.7 ps  (u_union.root_q[39][3]_reg/D)
    fold stage, into u_union sums                    74.3 ps  (u_union.radius_sum_q[46][11]_reg/D)
    row loop, u_labeler row registers               248.0 ps  (u_labeler.carry_carry_q[7][19]_reg/D)

The clock tree took 1,391 hold buffers and ended at -6.2 ps setup and +5.0 ps
hold with 94,907 cells. Global route needed 7 of its extra iterations and
ended with no overflow::

    M2   58.55%   M3   58.48%   M4   42.23%   M5   31.71%   M6   27.12%   M7   13.92%
    Total 41.85%, overflow 0

On its wires setup read -37.1 ps and hold -2.7 ps. After the slew and load
repair the worst setup path ran from resolve's buffer register through the
start-row bank select and the eligibility pass's step select into
``u_resolve.lane_bin_q`` (-350.1 ps), because the buffer register selects 384
start-row bits. Setup repair took it to +15.5 ps. The hold repair found 1,505
endpoints under their margins (12 ps between registers, 20 ps from the ports,
25 ps into the SRAMs), the worst an SRAM write-data pin at -14.6 ps, and left
the worst at +10.1 ps. Global route ended at +13.6 ps setup and +10.1 ps hold
with 97,350 cells, 2,650 under the ceiling. ``scripts/report_hold_buffers.tcl``
counts 1,459 hold buffers added at global route, 1,100 of them on scan links
(1,058 between two clock drivers), 220 on functional register paths and 134
at SRAM inputs. With the clock tree's 1,391 that is 2,850, against r19's
4,429 at the old 20 ps margin.

Detailed route started at 03:57 and went from 74,463 violations after its
first pass to 27,001, 25,221, 3,020 and 1,098 after the next four, and to one
from about the 17th pass on. In its 48th pass it stopped reporting at 90% with
that one violation for 45 minutes, so the run was stopped at 07:05, before
the router wrote its violation report. Which rule the last violation breaks
is therefore not known. Extraction, the ECO stages, GDS, views and sign-off
did not run, and nothing after global route is judged here: no extracted
timing, no sign-off, no power or drop.

Not checked
-----------

r22 and r22b stop short of sign-off. Their timing figures rest on placement
and global-route estimates, and those of paths into and out of the SRAMs on
the abstract SRAM model, so they are estimates. The cell counts leave out
whatever the detailed route's last violation and the ECO stages need.
