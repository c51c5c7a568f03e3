r3: placement without fences
============================

Commit a34a71a, the RTL of e68cedc, ``make BUILD_DIR=build/r3 detail-place``
with eight threads. The floorplan is the one of r2 (the same die, SRAM columns
and pins). The regions still size the floorplan, but the placer is left free,
and timing is repaired once more after legalization.

============================== ============ ============
Point                          WNS (ps)     TNS (ns)
============================== ============ ============
Global placement               -367         -433
After repair                   +1.2         0
After legalization             -1.7         -0.003
After the second repair        -3.5         -0.012
============================== ============ ============

All figures are at SS with 5% derates and 35 ps of uncertainty, an ideal clock
and wires estimated from the placement, in the flow's functional mode. The
legalizer moved cells by at most 500 sites, against 18,518 in r2, and lost
2.9 ps instead of 183. The second repair found nothing left to gain, and the
worst path is now the labeler's per-row de-duplication of pairs::

    u_labeler.plan_first_previous_q[3]_reg -> u_labeler.pair_valid_q[6]_reg/D
    -3.5   slack (VIOLATED)

The loop-slack script (``make report-loops``) on the placed database::

    merge loop, u_union root to root                 71.7 ps  (u_union.root_q[5][10]_reg/D)
    fold stage, into u_union sums                     9.3 ps  (u_union.radius_sum_q[10][11]_reg/D)
    row loop, u_labeler row registers               230.2 ps  (u_labeler.carry_sum_q[0][25]_reg/D)

Utilization and Vt (``make report-utilization``, ``make report-vt``)::

    cells 83741, cell area 11578.1 um2, taps 94.1 um2, SRAMs 1123.6 um2, core 24149.3 um2
    utilization 52.6% (cells and SRAMs), 53.0% with taps
    LVT     83396 cells  99.6%
    RVT       286 cells   0.3%
    SLVT       59 cells   0.1%

``make check-floorplan`` passes all 23 of its checks on this database,
including the pin sides, the SRAM orientations and keep-outs, and eight chains
holding all 9,423 scan flops.

.. image:: images/r3_placement.png
   :width: 600

The picture colours each unit by its planned region: west strip blue, channel
green, table red, east strip purple, SRAMs orange. The units keep their
west-to-east order. The channel's logic (labeler and queues) spills past SRAM
column B, so column B sits inside the channel rather than at its east edge,
and the table shares the east end with resolve. The next floorplan should move
column B east by about 25 um.

Not run: the clock tree, hold at FF, global route (so no congestion figure
beyond the placer's estimate), detailed route.
