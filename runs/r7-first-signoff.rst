r7: routed to GDS, first whole sign-off
=======================================

r7 repeats r6 from a clean checkout (``make BUILD_DIR=build/r7 gds views``,
eight threads; commit db96515 for the stages up to detailed route). Every
stage up to detailed route gave r6's figures to the digit, so the flow
repeats exactly at a fixed thread count. The ECO stage was then reworked in
five tries on r7's routed database. The form that ran through fill, GDS and
the views is the setup part of the ECO of commit cab3cbb: its slew swaps and
the extraction in a session of its own came after r7's sign-off, and r8
repeats the ECO with both. The whole ``signoff run`` in both modes ran on
r7's GDS.

Stage times
-----------

=============== ======== =============== ========
Stage           Time (s) Stage           Time (s)
=============== ======== =============== ========
synth (1 thr.)  248      cts             219
scan            13       grt             599
floorplan       12       drt             2,614
tap, pdn        11, 47   eco (last form) about 420
place           151      final, gds      21, 13
stitch          12       views           81, 47, 45
repair, detail  81, 40
=============== ======== =============== ========

Placement to detailed route
---------------------------

============================== ========== ========== =========== ==========
Point                          WNS (ps)   TNS (ps)   Hold (ps)   Area (um2)
============================== ========== ========== =========== ==========
After placement repair         +1.5       0          --          12,804
Detailed placement             -3.9       -3.9       --          12,804
Clock tree, repaired           -6.1       -10.3      +0.2        13,515
Global route                   -123.3     -15,106.6  -23.1       13,515
Global route, repaired         -3.5       -3.5       +5.0        13,535
Detailed route, extracted      -54.8      -776.8     -32.9       13,535
After the Vt-swap ECO          +1.4       0          -32.9       13,535
============================== ========== ========== =========== ==========

Slack is the flow's own view: functional mode at SS with the scan enable
left free, both corners loaded. Global route had no overflow (M2 54.9%, M3
54.0%, M4 37.6%, M5 30.0%, M6 24.7%, M7 13.6%; 994,579 um). Detailed route
ended with 0 violations and 0 antenna violations.

The worst setup path on extracted wires ran from
``u_labeler.plan_select_q[0][114]_reg`` through a string of five BUFx2
(``u_labeler.g3980`` to ``g3984``, 60 to 100 ps each) into
``u_labeler.pair_valid_q[9]_reg``::

    Startpoint: u_labeler.plan_select_q[0][114]_reg
    Endpoint: u_labeler.pair_valid_q[9]_reg
     423.9 ^ u_labeler.plan_select_q[0][114]_reg/CLK (SDFHx1_ASAP7_75t_L)
     490.8 ^ u_labeler.plan_select_q[0][114]_reg/QN (SDFHx1_ASAP7_75t_L)
     551.5 ^ u_labeler.g3980/Y (BUFx2_ASAP7_75t_L)
     ...
     906.6 ^ u_labeler.g3984/Y (BUFx2_ASAP7_75t_L)
    1550.4 ^ u_labeler.pair_valid_q[9]_reg/D (SDFHx1_ASAP7_75t_L)
    1556.3 ^ u_labeler.pair_valid_q[9]_reg/CLK (capture, after 1,176)
             -54.8   slack (VIOLATED)

The launch register sits behind a clock gate and is clocked 44 ps after the
capture register. The worst hold path runs from ``scan_in[4]`` through its
input buffer to the SI pin of the first flop of chain 4
(``u_labeler.new_label_valid_q_reg``), whose clock arrives 85 ps after the
register that the input budget refers to: -32.9 ps.

The ECO
-------

Five forms of the timing ECO were tried on r7's routed database, each
stopped or discarded:

=== ================================================ ======================================
Try Form                                             Result
=== ================================================ ======================================
1   global route of every net, then setup and hold   RSZ-0074 on net ``_61148_`` in setup;
    repair in the router's incremental mode          hold took 32 buffers; detailed route
                                                     of the 137 touched nets reported
                                                     2,027,793 violations and 23,534
                                                     connectivity breaks; stopped
2   repair without the router's incremental mode,    signal 11 in
    placement estimates for changed nets             ``GlobalRouter::getPinGridPositions``
3   sizing, pin and Vt swaps only, no incremental    signal 11 in ``addDirtyNet``
4   incremental mode from the routed guides, the     RSZ-0074 again on ``_24423_`` each time
    failing net set dont_touch and the repair rerun
5   incremental mode, sizing, pin and Vt swaps       setup +1.1 ps and one hold buffer on
                                                     estimates; GRT-0116 on the way back,
                                                     then with ``-allow_congestion``
                                                     4,431,968 violations in the first
                                                     detailed-route pass; stopped
=== ================================================ ======================================

A repair that adds or moves cells therefore needs a working way back to
clean routes, which this flow does not have yet. The ECO that stands swaps
cells between Vt flavours only, which keeps every outline, pin and wire: it
takes the failing setup paths on the extracted wires and swaps each LVT cell
of their data paths to SLVT. Two rounds swapped 216 and 9 cells and took the
worst setup slack from -54.8 ps to +1.4 ps. The stage checks that no cell
moved, came or went and that each new master is the old one in another
flavour of the same size.

Own checks on the final database
--------------------------------

``make THREADS=4 BUILD_DIR=build/r7 own-checks``, SPEF from the views:

================================ =============================================
Check                            Result
================================ =============================================
Scan shift, eight chains         pass (1,177 and 1,178 flops)
Four-state reset and workload    pass, no output unknown after reset
Clock tree, registers at SS      insertion 432.3 ps (median), spread 99.6 ps
SRAM clocks at SS, late          median 485.4 ps (eight pins)
Merge loop, root to root         +130.8 ps
Fold stage, into the sums        +3.9 ps
Labeler row loop                 +45.9 ps
SLVT share                       1.5% (1,286 of 86,921 cells)
Utilization                      55.7% of the core (cells and SRAMs), 56.0%
                                 with taps
================================ =============================================

The row loop lost most of its placed margin (+230 ps in r3): its worst path
launches from ``u_labeler.prev_label_q[0][4]_reg`` 132 ps later than the
capture register's clock, and passes three heavily loaded BUFx2.

Whole sign-off
--------------

``signoff run signoff/dtc_engine.toml -D build=build/r7 --out
build/signoff/r7 -j 8 --record``, 21 minutes: ``SIGNOFF FAIL``, 20 checks
passed, 8 failed. The figures went to ``runs/signoff.csv``.

============ ===================================================================
Check        Failing items on r7
============ ===================================================================
structure    42 unread inputs, ``trk_data[93:52]``, which the interface leaves
             ignored; now listed under [[allow]] with that reason
lvs, drc     ``gds/wires``: 11 M2 wire ends of the database missing from the GDS
drc          V1.M2.EN.2 16,146, M3.S.6 2,427, M2.S.6 643, V1.S.3 40, M4.S.2 6,
             M2.S.2 3, in the 56 windows drawn
routing      Min_Area M2 19,770; Corner_Spacing M2 2,581, M3 11,252, M4 5,564,
             M5 782, M6 17; a few end-of-line and spacing markers on M3, M4
slack        hold only: -20.8 ps at SS, -10.2 at TT, -7.7 at FF (5 endpoints),
             all from ``scan_in[4]`` to the first flop of chain 4; setup met at
             every corner in both modes (+1.4 ps)
electrical   slew at SS: 236 pins over 320 ps, worst 378.8 ps
             (``u_event_ctrl.g678/A2``)
clocks       clock slew at TT: 19 of 9,423 register clock pins over 60 ps, worst
             123.8 ps (``u_deposit_queue.entry_q[1][696]_reg/CLK``)
rtl          3,154 of 5,980 registers differ from the RTL; 2,536 RTL registers
             unmatched, though the netlist holds registers of the same names
             (``u_union.count_q[0][0]_reg``)
============ ===================================================================

The routing check's note gave the cause of the routing, DRC and LVS misses:
no wire of the database had a patch, since ``extract_parasitics`` drops the
router's patches and the ECO stage extracted and then saved. The extraction
now has a session of its own (``flow/extract.tcl``) that saves nothing.

Passed: lock, size, placement, bench, design, grid, coverage, equiv,
crossings, gatesim, macros, parasitics, corners, power (25.8 mW), ir, mutants,
exceptions, constrained, sdc, goals. Not applicable: frozen, antenna (the
kit has no antenna rules), rebuilt, levels, faults, record (first record).

Picture
-------

.. image:: images/r7_layout.png

M2 blue, M3 red, M4 green, M5 orange, M6 violet, M7 teal, from
``make layout-image``. The SRAM columns show as the two bare strips at about
one tenth and three fifths of the width; the teal M7 straps of the power grid
cross the whole die.
