r21: hold margins by endpoint, a trial up to global route
=========================================================

r21 is main's flow with the hold margins of commit 638ae0d, run from
synthesis through global route on an empty build folder, on eight threads.
It was stopped after global route, so it has no detailed route, extraction
or sign-off. The next layout must take back cells for the two-event mend
(run r20), and hold buffers were the largest item: r19 had 1,253 at the
clock tree stage and 3,176 at global route.

Why the buffers were there
--------------------------

``scripts/report_hold_buffers.tcl`` on r19's global route database, with
its clock tree database as the earlier stage, classes each buffer by the
worst hold path through it::

    by clock relation, capture minus launch clock arrival in ps (late rise)
      kind                 relation                    count     mean   median
      functional D         different clock drivers       357      4.5      4.0
      functional SRAM      different clock drivers       126     25.7     18.6
      scan link            clones of one gate            131      1.4      1.4
      scan link            different clock drivers      1276      0.2      0.1
      scan link            same clock driver            1277      0.0      0.0

2,684 of the 3,176 buffers sat on scan links, which matter only in shift,
and on those the capture clock came no later than the launch clock on
average. They were there because of the 20 ps margin. We replayed r19's
global route stage on its clock tree database up to the hold repair and then
repaired hold in steps, each margin on top of the last:

=========== ==================== ====================
Hold margin Buffers added        Buffers in all
=========== ==================== ====================
4 ps        48                   48
8 ps        119                  167
12 ps       400                  567
16 ps       746                  1,313
20 ps       2,000                3,313
=========== ==================== ====================

Before the repair, r19's short paths sat mostly between 12 and 20 ps of
hold slack. The few real misses (48 endpoints under 4 ps) were scan links
in the deposit queue between clones of different gates, where the global
route wires moved the leaves apart after the clock tree stage's repair.

``scripts/report_hold_gap.tcl`` timed every hold endpoint of r19 on the
global-route estimate and took sign-off's worst hold slack over both modes
and all three corners. Over the endpoints under 40 ps on the estimate::

    class                                     count  median    90th    99th largest
    SRAM input, two clock drivers               170     6.8    14.0    23.4    24.9
    register D, from a port                      53    -4.6    -1.9    -0.2     1.6
    register D, one clock driver                389     1.4     2.3     3.0     3.9
    register D, two clock drivers              1269     1.9     7.5    10.2    12.0
    register SI, from a port                      5     5.7     7.9     7.9    15.0
    register SI, one clock driver              5750     0.8     1.9     3.5    11.8
    register SI, two clock drivers             2384     1.0     3.4     9.7    12.2

Between registers the estimate was never more than 12.2 ps better than
sign-off. Into the SRAMs it was up to 24.9 ps better (the write masks from
``u_fill.write_radius_q``), more than the 20 ps margin covered, and from
``scan_in[1]`` 15.0 ps, as in r9 (15.8 ps). The plan (Wire model and repair
margins) gives the derivation.

The change
----------

The repair at global route now aims at 12 ps of hold between registers, 20
ps on paths from the input ports (``scan_en`` aside) and 25 ps into the
SRAMs. The extra margin of the ports and SRAMs is set as hold uncertainty on
the clock pins of the 64 port registers and of the SRAMs (8 pins) for the
hold repair alone, and is taken off after it, so the stage's reports read
the SDC. The clock tree
stage is unchanged and gave the same 1,253 buffers as r19.

Result
------

Global route, from its log::

    hold margins: 12 ps, 64 port registers 20 ps, 8 SRAM clock pins 25 ps
    [INFO RSZ-0046] Found 695 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 741 hold buffers.
    --- global route, repaired
    worst slack max -5.1
    tns max -23.8
    Design area 13975 um^2 58% utilization.
    worst slack min 12.0

The buffers at global route, classed as above:

=================================== ========== ==========
Hold buffers at global route        r19        r21
=================================== ========== ==========
Scan link, one clock driver         1,277      30
Scan link, two clock drivers        1,276      421
Scan link, clones of one gate       131        45
Functional D pins                   364        60
SRAM inputs                         126        183
Scan input from logic               2          2
Total                               3,176      741
=================================== ========== ==========

Before and after
----------------

r19's figures come from its databases and global route log. Cells and
utilization are ``make report-utilization`` (cells without taps and SRAMs).

=================================== ============== ==============
Figure                              r19            r21
=================================== ============== ==============
Hold buffers, clock tree stage      1,253          1,253
Hold endpoints at global route      3,258          695
Hold buffers, global route          3,176          741
Hold buffers, both stages           4,429          1,994
Setup after global route repair     -5.1 ps        -5.1 ps
Setup TNS after global route        -22.7 ps       -23.8 ps
Hold after global route repair      +19.3 ps       +12.0 ps
Cells after the clock tree          85,560         85,560
Cells after global route            89,524         87,089
Utilization after global route      58.2%          57.5%
=================================== ============== ==============

The hold figure is the worse of SS and FF on the SDC's own uncertainty, so
it now sits at the register margin. The setup miss is the same path as in
r19, from ``u_merge_queue.pop_data_q[0][5]_reg`` into the union engine's
deposit radius, which r19's Vt swap took back after routing.

What it means
-------------

The margin takes 2,435 cells off r19 at global route and brings the hold
buffers under 1.0's 4,194. Applied to r20, whose global route found 5,215
endpoints under the old margin, the same share (695 of 3,258) would leave
about 1,100 buffers instead of about 5,000. That puts the routed two-event
block near 99,700 cells, under the ceiling of 100,000 but with no room for
the label-table mend. This is a projection from r19's ratio, not a run.

Not checked
-----------

Nothing after global route: no detailed route, extraction, ECO or sign-off,
so the new margins are not yet confirmed on this layout.

The gaps were measured on one layout (r19), against a global route made
afresh on its database. Two register endpoints there lost 12.0 and 12.2 ps.
A fresh route also reads hold lower than the stage's own state after its
incremental routes: on r19's database it read +13.0 ps where the stage had
read +19.3. On r21's database a fresh route read the worst register
endpoint at +4.9 ps at FF (``u_deposit_queue.entry_q[0][71]_reg/SI``, a scan
link between two clock drivers), with 58 register endpoints under 12 ps, the
worst port path at +14.2 ps and the worst SRAM input at +27.0 ps. So some
register paths may end under zero at sign-off. The flow's hold Vt swap on
the extracted wires, and the ECO that adds buffers, would then have to mend
them, and the second routed with 50 shorts on r14's database. The SRAM
figures rest on the SRAM's typical-only view.

Delay cells in place of buffers were not tried: 2,860 of the 2,953 cells
that r19 buffered at global route for hold took a single buffer, so fewer
cells per endpoint would save little. The scan links between clock drivers
that still need buffers (421) could go with a chain order that steps only
from a later to an earlier leaf, which needs the clock arrivals at the
stitch and was not tried.
