r14h: hold buffers traced, chains ordered by clone
==================================================

Every 1.1 attempt added about 800 hold buffers over the clock tree and
global route stages. ``scripts/report_hold_buffers.tcl`` classes the new
``hold`` instances of a stage by the worst hold path through each one, on
placement estimates: the kind of endpoint, the mode that needs it (an SI
pin only matters in shift, with scan_en at 1), and whether the launching
and capturing registers share the driver of their clock net, with the
difference of their late clock arrivals at SS.

Where the buffers went
----------------------

=========================== ======== ======== ======== ========
Hold buffers                r12 CTS  r12 GRT  r14 CTS  r14 GRT
=========================== ======== ======== ======== ========
Scan link, QN to SI         435      2,443    1,222    2,802
Functional, D pins          645      496      481      353
Functional, SRAM pins       97       68       68       88
Scan enable, SI from logic  6        4        7        0
Total                       1,183    3,011    1,778    3,243
Shift mode                  437      2,447    1,225    2,802
Functional mode             742      564      549      441
=========================== ======== ======== ======== ========

r14 has 1,146 more scan-link buffers than r12 and 316 fewer functional
ones. The whole increase is in shift mode.

=============================== ========== ========== ========== ==========
Buffered scan links             r12 CTS    r12 GRT    r14 CTS    r14 GRT
=============================== ========== ========== ========== ==========
Same clock driver               0          1,220      0          1,181
Clones of one gate              --         --         883        971
Different clock drivers         435        1,223      339        650
Capture late, clones (mean)     --         --         +16.2 ps   -1.3 ps
Capture late, others (mean)     +10.4 ps   +3.8 ps    +9.2 ps    -0.1 ps
=============================== ========== ========== ========== ==========

At the clock tree stage, 883 of r14's 1,222 buffered links step between two
clones of one gate, and there the capture clock comes 16.2 ps after the
launch clock on average. The stitch orders each chain by the gates' nets
before the clock tree stage clones them, so 2,264 of r14's 9,415 links
between flops end on another clone of the same gate. The buffers on links
with one clock driver at both ends, about 1,200 at global route in both
runs, come from the 20 ps hold margin there and not from skew.

The change
----------

The cloning moves out of the clock tree stage into a file of its own,
sourced by the scan stitch before the ordering, so that the stitch's clock
nets are the clones' nets. Nothing else in the ordering changed. The trial
ran the stitch, repair, detailed placement, clock tree and global route
stages from r14's global placement on three threads.

Figures
-------

r14's figures come from its databases and logs, r14h's from its own. Slack
is the stage log's, at SS (setup) and FF (hold) on the stage's wires. The
spread is ``scripts/report_clock_groups.tcl`` with ``ROUTE=global`` on
each run's clock tree stage database.

=================================== ========== ==========
Figure                              r14        r14h
=================================== ========== ==========
Clock net changes in the chains     611        1,909
Scan link length, cell to cell      36,948 um  29,390 um
Hold buffers, clock tree stage      1,778      1,444
Scan-link buffers, clock tree       1,222      832
of them between clones of one gate  883        42
Hold buffers, global route          3,243      2,883
Scan-link buffers, global route     2,802      2,472
Setup after clock tree repair       -11.7      -6.6
Hold after clock tree repair        +4.4       +4.9
Setup after global route repair     -6.3       +13.8
Hold after global route repair      +18.7      +19.1
Spread, global-route wires          52.1       67.5
Spread, 1st to 99th percentile      44.4       43.6
Spread on r14h's global route db    --         66.4
Shift simulation                    --         pass
=================================== ========== ==========

The buffers fell by 694 over both stages, to 4,327, against r12's 4,194.
At global route 1,231 of r14h's 2,472 scan-link buffers have one clock
driver at both ends, where the 20 ps margin alone asks for them. Scan links
now cross clock drivers at every change of clone, 790 of them
buffered at the clock tree stage with the capture clock 7.5 ps late on
average. The wider spread is the free tree, not the clones: the three
latest groups are free leaves, up to 375.9 ps against r14's 358.6 ps. The
clock tree stage also sized more gates to ICGx5 (142 against 97), since
the clones are placed on the global placement and their registers move in
repair and legalization.
