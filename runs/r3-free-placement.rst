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

The scan shift simulation written after this run (``make check-scan``) found
chain 0 broken in r3's netlist. The RTL ties ``scan_out`` low, synthesis had
shared that tie with eight constant flop inputs, and the stitch kept the tie
net under the port's name, so a written netlist joins the tie to the port
again::

    chain 0 ... 41 cycles wrong, first at cycle 1178 (expected 1, got x)

The stitch now renames a tie net that stays (commit b549b8e). Restitched from
r3's global placement, all eight chains pass::

    9423 scan flops in 8 chains, lengths [1177, 1178, 1178, 1178, 1178, 1178, 1178, 1178]
    chain 0 length 1177 inverting 1: pass, walking one out at cycle 1177
    1226 shift cycles at 10 ns in 108 s
    SCAN CHECK PASS

The timing figures above are from the database before that fix, which
differs only in the name of one net.

Clock tree
----------

A first clock tree was built on r3's placed database with
``flow/dtc_engine/clock.tcl`` (six threads, 1,771 s), with the SRAM clock pins
taken off the tree while it was built and put back on their clock gates after.
The tree builder put the 357 inferred clock gates on a net of their own, as
it does for macros, and the 2,127 sinks that hang directly on ``clk`` on a
register net. Its skew report pairs a free register with a clock gate's clock
pin::

    [INFO CTS-0011]  Clock net "clk" for macros has 357 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2127 sinks.
     458.43 source latency u_labeler.input_valid_q_reg/CLK ^
    -229.33 target latency u_labeler.g26964/CLK ^
     264.10 setup skew

============================== ============ ============ ==========
Point                          WNS (ps)     TNS (ns)     Hold (ps)
============================== ============ ============ ==========
After the tree                 -136         -17.3        -68
After setup and hold repair    -3.7         -0.009       -0.1
============================== ============ ============ ==========

Hold repair inserted 6,146 buffers for 4,506 endpoints within its 10 ps
margin and took the design area from 13,442 to 13,893 um2 (58% utilization).

The tree itself is balanced. Rebuilt in a scratch session exactly as
``clock.tcl`` builds it, with propagated clocks and placement wires, the
registers' clock arrival (late side) is:

====================== ====== ========== ========== ========== ==========
Sinks                  Count  SS median  SS spread  FF median  FF spread
====================== ====== ========== ========== ========== ==========
Free registers         2,127  446.6      29.2       260.8      23.1
Gated registers        7,296  433.1      52.4       258.2      39.3
Clock-gate CLK pins    357    346.8      106.0      206.5      62.3
SRAM rclk and wclk     8      472.9      84.6       244.0      55.3
====================== ====== ========== ========== ========== ==========

All 9,423 registers lie within 58 ps at SS. The 264 ps of the tree's report is
the clock gates' own early CLK pins, which is the gating check on their
enables (and the source of the -136 ps before repair, at
``u_merge_queue.g5032/ENA``), not a skew between registers.

The hold endpoints at FF within the 10 ps margin split as follows:

============================================ ======== ====== ===========
Path                                         < 10 ps  < 0    Worst (ps)
============================================ ======== ====== ===========
Register QN to the next scan flop's SI       3,871    1,605  -42.6
Register to SRAM address and enable pins     159      147    -44.4
Register to register D                       373      157    -37.7
``trk_data``, ``rst_n``, ``scan_*`` ports    105      100    -52.8
============================================ ======== ====== ===========

So 86% of the endpoints that hold repair works on are scan shift paths. The flow's functional
mode leaves ``scan_en`` free so that shift paths get hold repair, and the
chains were stitched by location without regard to the clock tree, so a link
often crosses from one clock gate's leaf to another's, with about 30 ps of
data delay against up to 60 ps of skew. The repair margin of 10 ps more than
doubles the count (2,009 endpoints fail at 0 ps). The SRAMs take their clocks
through an RVT clock gate (81 ps) and hold their inputs 50 ps.

A tree with ``-no_insertion_delay`` was tried once and is worse on every count
(setup -207 ps, worst hold -114 ps, 959 free-to-gated hold fails against 241),
so the tree stays.

A restitch of the same tree in a scratch session, with each chain visiting the
flops grouped by clock leaf net (leaves and flops in location order, 8 chains
of 1,177 and 1,178 flops), was then measured before any repair:

================================ ========== ============
FF hold endpoints                By place   By clock leaf
================================ ========== ============
Below 10 ps, all                 4,508      897
Below 0, all                     2,009      512
Below 10 ps, QN to SI links      3,871      247
Worst QN to SI link (ps)         -42.6      -39.0
Links crossing leaves            6,906      985
Scan link wire (mm)              35.8       66.7
Setup WNS before repair (ps)     -136.0     -148.0
================================ ========== ============

All remaining failing links cross leaves, the worst from a gated to a free
register. Next: the stitch after the tree in clock-leaf order, with leaves
ordered to avoid gated-to-free steps, hold repair with a margin of about
3 ps, and the LVT clock-gate cell for the SRAM clocks.

Global route
------------

Global route on the clock-tree database (``flow/global_route.tcl``, six
threads, signals on M2 to M7 with a 0.25 adjustment) ended with no overflow on
any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              618986        357303           57.72%             0 /  0 /  0
    M3              842195        442446           52.53%             0 /  0 /  0
    M4              647887        272967           42.13%             0 /  0 /  0
    M5              634949        197634           31.13%             0 /  0 /  0
    M6              415919        109891           26.42%             0 /  0 /  0
    M7              420472         54795           13.03%             0 /  0 /  0
    Total          3580408       1435036           40.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1024323 um

M6, the only east-west layer over the SRAMs, is a quarter used, so the pops
that cross column B fit with room to spare. With wires estimated from the
global route, setup reads -192.4 ps WNS and -8.5 ns TNS, and hold -20.9 ps.
The global-route estimate is pessimistic against extraction, but repair at
this stage, and the balanced clock tree above, come before detailed routing.

Not run: detailed route and extraction.
