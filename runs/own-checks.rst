Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that is wrong in a
known way, and once on the good input with the same command. The bad inputs
are made by the scripts in ``tests/cases/negative_*`` from r5's placed
database (commit 12377b4 for the scripts, the RTL of e68cedc). Databases and
logs stay in the build folder. ``OR`` below stands for ``openroad -no_init
-no_splash -exit -threads 4``, with ``THREADS=4 SETUP=flow/dtc_engine/setup.tcl``.

==================================== ========================================= ====== ======
Check                                Bad input                                 Bad    Good
==================================== ========================================= ====== ======
Scan shift (``check-scan``)          chain 0 cut at flop 644, SI tied low      exit 1 exit 0
Vt share (``report-vt``)             30% of the logic cells swapped to SLVT    exit 1 exit 0
Floorplan (``check-floorplan``)      column A's south SRAM turned to R0        exit 1 exit 0
Floorplan, pins on tracks            r5's own placement, north SRAMs off-track exit 1 --
Floorplan, starting utilization      utilization read on r9's stitched         exit 1 exit 0
                                     database (49.3%), synthesis buffers out
Floorplan, pending utilization row   row present, figure 52.1% (r21)          exit 1 exit 0
Loop slack (``report-loops``)        root registers renamed, or unclocked      exit 1 exit 0
Loop slack, every register clocked   one root register's clock pin cut (r8)    exit 1 exit 0
Four-state reset (``check-reset-x``) reset of ``trig_valid`` removed           exit 1 exit 0
Clock tree (``report-clock-tree``)   placed database, no tree yet              exit 1 exit 0
Spare cells (``report-spares``)      five islands at the core centre removed,  exit 1 exit 0
                                     one spare input left open
Base of an ECO (``check-base``)      one cell moved a site, one swapped L to R exit 2 exit 0
Placed database (``ci-place``),      one scan flop's clock pin taken off its   exit 1 exit 0
unclocked registers                  net, beside the tied spare flops
Base of an ECO, layers only          GDS with a gate shape or layer 63/0 added exit 1 exit 0
Shift timing of the chains           ``scan_en`` held at 1 on the port, as in  exit 2 exit 0
(``check-scan-timing``)              release 1.2's shift SDC
==================================== ========================================= ====== ======

Scan shift
----------

``negative_cut_chain.tcl`` moves the SI of ``u_config.d0_cut[0]_reg`` (flop
644 of chain 0) off the QN of the flop before it, onto a new tie-low net::

    DATABASE=build/r5/3_4_place.odb OUTPUT_DATABASE=build/negatives/cut_chain.odb $OR tests/cases/negative_cut_chain.tcl
    python3 scripts/scan_shift_sim.py --database build/negatives/cut_chain.odb \
        --chains build/r5/scan_chains.txt --work build/negatives/scan_cut

    chain 0 length 1177 inverting 1: FAIL, 684 cycles wrong, first at cycle 534 (expected x, got 0)
    SCAN CHECK FAIL: 1 of 8 chains

The first wrong cycle, 534, is the number of flops from the cut to
``scan_out[0]``. On the good database all eight chains pass. The floorplan
check traces the chains as well and fails on the same cut (``chain 0 breaks
after 643 flops``).

Vt share
--------

``negative_slvt_heavy.tcl`` swaps cells to their SLVT twins in instance order
until 30% of the 83,763 logic cells are SLVT::

    Error: report_vt.tcl, 23 SLVT is 30.0% of 83763 cells, over 25%

The good database gives ``SLVT share 0.1% of 83763 cells, within 25%``.

Floorplan
---------

``negative_sram_turned.tcl`` turns ``u_grid0_lo.u_sram`` from MY to R0 in its
slot::

    FAIL: u_grid0_lo.u_sram (R0) has its pins on the west side, and the channel is to its east
    Error: check_floorplan.tcl, 277 1 floorplan checks failed on build/negatives/sram_turned.odb

The check of SRAM pins on tracks failed on r5's placement itself, as shown in
the `r5 record <r5-first-route.rst>`_.

Loop slack
----------

Two bad databases were tried. With the 336 ``u_union.root_q`` registers
renamed, as after a rename in the RTL, the script stops with ``no register of
u_union matches root_q``. With their clock pins left open it reports ``FAIL:
merge loop, u_union root to root: no timed path``. The good database gives
95.1 ps for the merge loop, 7.4 ps for the fold stage and 234.6 ps for the
row loop.

Two weaknesses were found. The script takes the worst path over each group,
so a single unclocked register among the 336 (``root_q[5][10]``) went
unnoticed, and the report read 95.2 ps at ``root_q[5][12]``. It also had no
slack limit, so it now fails on negative slack. That failure has not been
seen on a real input, since every placed and routed database so far has
positive loop slack.

The script now also holds every register of the three groups to be clocked
by ``clk``. ``negative_unclocked_root.tcl`` takes the clock pin of
``u_union.root_q[5][10]`` off its net in r8's final database (commit 49fbaa9
for the script, SPEF from r8's views)::

    DATABASE=build/r8/6_final.odb OUTPUT_DATABASE=build/negatives/unclocked_root.odb \
        openroad -no_init -no_splash -exit -threads 4 tests/cases/negative_unclocked_root.tcl
    DATABASE=build/negatives/unclocked_root.odb SPEF=build/r8/views/dtc_engine.spef \
        CLOCK_TREE_BUILT=1 SETUP=flow/dtc_engine/setup.tcl \
        openroad -no_init -no_splash -exit -threads 4 scripts/report_loops.tcl

    FAIL: u_union.root_q[5][10]_reg is not clocked by clk
    merge loop, u_union root to root                132.6 ps  (u_union.root_q[5][13]_reg/D)
    Error: report_loops.tcl, 83 1 loop reports failed

The worst path alone would have passed, at a slightly better figure than the
good database's 130.8 ps at ``root_q[5][10]``. On the good database the
script passes (exit 0).

Four-state reset
----------------

``negative_reset_x.patch`` removes the reset of ``trig_valid`` from a copy of
the RTL::

    MISMATCH cycle 2 output unknown: trig_valid=x trig_data=0000000000000000
    reset: FAIL, see build/negatives/reset_x_bad2/reset.log
    workload: FAIL, see build/negatives/reset_x_bad2/workload.log
    RESET X CHECK FAIL: 2 of 2 runs

The unmodified RTL passes both runs. The first try showed that the script
always elaborated ``rtl/dtc_labeler.sv`` and read ``LABEL_ENTRIES`` from
``rtl/dtc_engine.sv``, whatever list it was given, so a copy of the RTL failed
to build rather than failing on the missing reset. It now takes both files
from the list.

Clock tree
----------

On r3's placed database, before the tree, every register hangs on the
``clk`` port net and the report fails (``u_labeler...CLK hangs on the clk port
net: no clock tree``). On r3's and r5's tree it passes.

Starting utilization
--------------------

Once placement removed the synthesis buffers, the floorplan check read the
utilization on the stitched database, 49.3% of the core, and failed CI
(clean clone of commit 6d3c02f) against 52% +- 2. It now reads the
floorplan's own database, 52.2% on the same build, and passes.

With the close end-of-events the netlist reads 58.5% (run r22), and the miss
stands in ``signoff/pending`` under ``starting_utilization``. The check then
prints the figure as pending and passes. It fails when the row is there and
the figure is within the target, so that the row cannot outlive the miss:
on main's floorplan database before the change (52.1%, run r21) with the row
present it failed (``FAIL: starting utilization 52.1% of the core (52% +- 2),
and signoff/pending lists no miss of it``), and on r22's database without the
row it failed as before.

Spare cells
-----------

The spare cells sit in islands on a grid over the standard-cell area, which
is the rows less the SRAMs and their 2 um halos. ``scripts/report_spares.tcl``
finds the islands by instance name (``spare_07_and2_1``, ties
``spare_07_tie_0``) and lists each island's box and cells. It fails where

- an instance named ``spare_*`` does not follow the pattern, or there are no
  spares at all,
- the spares are under 0.8% or over 1.5% of the placed instances other than
  fillers and taps,
- spares and ties take more than one point of the standard-cell area,
- a point of the standard-cell area is more than 25 um from the box of an
  island (Euclidean), sampled every 0.5 um along both edges of every row,
- a spare or tie is not FIRM or not dont_touch, a spare input is not on a
  net driven by exactly one tie cell of its own island, or a spare output is
  connected.

The limits are set at the top of the script. The Manhattan reach and the
share of all placed instances are printed as well, and judge nothing.

The bad input comes from the placed database of the first build with spare
islands (45 islands, built from 10d8291 with the spare insertion added
ahead of its commit). ``negative_spare_gap.tcl`` removes the island nearest
the core centre together with its four nearest neighbours, with their tie
nets, and takes the first input of the first spare of island 00 off its
tie::

    DATABASE=build/spares/3_1_place.odb OUTPUT_DATABASE=build/spares/spare_gap.odb $OR tests/cases/negative_spare_gap.tcl
    make report-spares THREADS=4 PLACED=build/spares/spare_gap.odb

    removed: islands 22, 31, 13, 21, 23 around (112.50, 56.55) um, 113 cells, 15 tie nets
    untied: spare_00_and2_0/A taken off spare_00_tie_1_net
    reach: worst point (112.16, 56.43) is 30.05 um from island 14 (Euclidean)
    FAIL: point (112.16, 56.43) is 30.05 um from the nearest island, over 25 um
    FAIL: spare and tie breaches: 1, the first: spare_00_and2_0/A is not connected
    SPARES FAIL: 2 of the checks on build/spares/spare_gap.odb

The good database passes with the same command (exit 0), and so does the
same build after repair and detailed placement (``3_4_place.odb``)::

    SPARES PASS: 45 islands, 858 spares (1.14%), +0.51 points, reach 15.12 um (21.38 um Manhattan)

========================== ============ ============ ============
Figure                     Good         One removed  Five removed
========================== ============ ============ ============
Islands                    45           44           40
Spares, ties               858, 135     836, 132     760, 120
Share (other than fillers) 1.14%        1.12%        1.02%
Utilization added          0.51 points  0.49 points  0.45 points
Reach, Euclidean           15.12 um     21.33 um     30.05 um
Reach, Manhattan           21.38 um     21.40 um     42.43 um
Breaches                   0            1            1
Exit                       0            1            1
========================== ============ ============ ============

The island grid is 9 by 5 at 24.66 by 21.76 um, so removing the middle
island alone (``ISLANDS=1``) leaves its place 21.33 um from the next island,
within the limit. That database fails on the open input only, which is why
the case removes five.

An earlier build of the same stage left the clock pins of all 113 spare
flops open, because the insertion tied only pins of signal type SIGNAL and
CLK is a CLOCK pin. The check failed on it::

    spare_00_dffhqn_1/CLK is not connected
    FAIL: spare and tie breaches: 113, the first: spare_00_dffhqn_1/CLK is not connected

The insertion now ties CLOCK pins too. On the floorplan's database, which
has no spares, the script stops with ``SPARES FAIL: no spare cells (spare_*)
in build/spares/2_4_pdn.odb``. The share band and the utilization limit
have not been exceeded by any input so far. The clock-tree stage clears
dont_touch on the spare flops for the tree builder and sets it again before
it saves, so the check applies unchanged to every later database. The same
build's clock-tree database passes (``SPARES PASS: 45 islands, 858 spares
(1.00%)``). The share falls as repair and the tree add cells, from 1.14%
after global placement to 1.02% after detailed placement and 1.00% after
the tree.

``make spares-image`` draws the spares and ties over a faint outline of the
core, the SRAMs and the other cells, with each island framed and numbered,
its 25 um reach shaded, and any part of the standard-cell area out of reach
in pink. The good database and the bad input:

.. image:: images/spares_placed.png

.. image:: images/spares_gap.png
Shift timing of the chains
--------------------------

``scripts/check_scan_timing.tcl`` (``make check-scan-timing``) loads a
database from the scan stitch onwards with the shift SDC, counts the scan
flops (``SDFH*``) and the SI pins and ``scan_out`` ports that have a setup
check against ``clk``, and fails if any SI pin or ``scan_out`` port has
none. It prints the worst setup and hold slack at SS and FF over the SI
pins, the ``scan_out`` ports and the whole design, and judges no slack.
``SHIFT_SDC`` reads another file in place of the shift SDC. CI runs it on
the stitched database, and ``make own-checks`` on the final database with
its SPEF and the built tree.

The bad input, ``tests/cases/negative_shift_port_case.sdc``, reads the
shift SDC and holds ``scan_en`` at 1 on the port again, as release 1.2's
shift SDC does. OpenSTA then passes no clock through the clock gates, so
every register behind one is unclocked. We ran it, and release 1.2's file
itself, on one build of commit 330252e's flow up to the clock tree stage
(no stage reads the shift SDC, so the databases are those of commit
c28a9a4)::

    make check-scan-timing DATABASE=build/dtc_engine/3_2_stitch.odb SHIFT_SDC=tests/cases/negative_shift_port_case.sdc

    FAIL: u_deposit_queue.entry_q[0][0]_reg/SI has no setup check against clk
    ...
    scan flops 9423, SI timed 2082, scan_out ports 8, timed 0
    Error: check_scan_timing.tcl, 132 SCAN TIMING FAIL: 7341 SI pins and 8 scan_out ports untimed in the negative_shift_port_case.sdc

Release 1.2's file gives the same counts. With the shift SDC of commit
c28a9a4, which holds ``scan_en`` on the scan flops' SE pins, the same
command without ``SHIFT_SDC`` passes (exit 0)::

    scan flops 9423, SI timed 9423, scan_out ports 8, timed 8
    SCAN TIMING PASS: every SI pin and scan_out port is timed in the shift mode

The figures below are from placement estimates, with ideal clocks on the
stitched database and the built tree on the clock tree stage's
(``CLOCK_TREE_BUILT=1``). Slack is in ps.

========================== ========== ========== ========== ==========
Figure                     Stitched,  Stitched,  Clock      Clock
                           port held  SE held    tree, port tree, SE
                                                 held       held
========================== ========== ========== ========== ==========
Scan flops                 9,423      9,423      9,423      9,423
SI pins timed              2,082      9,423      2,082      9,423
``scan_out`` ports timed   0 of 8     8 of 8     0 of 8     8 of 8
SI setup, SS               8,917.2    8,917.2    9,157.0    9,161.6
SI hold, SS                22.2       22.2       18.0       11.5
SI hold, FF                7.8        7.8        3.1        -2.0
``scan_out`` setup, SS     --         8,708.4    --         9,028.5
``scan_out`` hold, FF      --         79.1       --         93.5
Whole design setup, SS     1,847.2    -52,939.4  8,825.0    8,051.2
Whole design hold, FF      -9.0       -9.0       -0.9       -6.0
========================== ========== ========== ========== ==========

Two path classes are newly timed in the shift mode. The first is the links
into gated registers. On the clock tree stage's database their hold is the
same in both modes, because the check does not depend on the period and the
flow repairs hold with ``scan_en`` free:

========================= ===== ============== ============== ===============
SI pins, by start         Count Shift hold, SS Shift hold, FF Func hold, SS/FF
========================= ===== ============== ============== ===============
Links into free registers 2,074 18.0           5.0            18.0 / 5.0
Links into gated ones     7,341 11.5           5.0            11.5 / 5.0
From ``scan_in``          8     13.0           -2.0           13.0 / -2.0
========================= ===== ============== ============== ===============

With the port held, the links into gated registers have no check, and the
``scan_in`` paths read 23.2 and 3.1 ps. Their budget counts from a register
near the mean clock arrival, and that mean now takes in the gated
registers, as it does in ``func``. The reference moves from
``u_config.event_veto_threshold[1]_reg`` (188.1 ps at FF) to
``u_deposit_queue.entry_q[1][91]_reg`` (183.0 ps), and the first flop of
chain 0 loses 5.1 ps of hold. Global route repairs hold again with a 20 ps
margin. The whole design's worst hold at FF, at the ``trk_data`` input
register ``u_input.pin_data_q[49]_reg``, moves by the same 5.1 ps.

The second class is ``scan_en`` from the port to the clock gates' SE pins.
On the stitched database ``scan_en`` is still one unbuffered net to 10,861
pins, and the estimate gives -52,939.4 ps of setup at ``u_union.g14942/SE``.
The flow never repairs setup from ``scan_en`` (it is false from that port in
the flow's mode), so only sign-off's shift mode judges this path. After
repair and the tree it has 8,051.2 ps, and in r16's final database
``make report-scan-enable`` gave 6,636.8 ps.

The early sign-off (``make ci-early``) passed on this stitched database
with both files, so in CI only this check sees the untimed links. With the
SE pins held it counts 43,288 timed endpoints against 41,850 with the port
held, which adds the 1,438 clock gates' SE pins. That is 3.4% over the
recorded sign-off figure, beyond the 2% of the ``record`` check, so the next
whole sign-off has to be recorded again. Its ``rebuilt`` check
will also find the committed shift SDC changed.

Unclocked registers beside the spares
-------------------------------------

The placed-database check of CI (``flow/check_place.tcl``) lets a register
read as unclocked only if it is a spare flip-flop whose clock pin is on a tie
net. ``negative_unclocked_flop.tcl`` takes the clock pin of the first scan
flop in name order off its net, on the stitched database of the first build
with spares (commit 0a5cf94's flow, before it was committed)::

    DATABASE=3_2_stitch.odb OUTPUT_DATABASE=bad/3_2_stitch.odb $OR tests/cases/negative_unclocked_flop.tcl
    BUILD_DIR=bad MODE=func $OR flow/check_place.tcl

    FAIL: func: check_setup reports the items above
    FAIL: func: reset_n_q_reg/CLK is unclocked and not a tied spare flip-flop
    func: 113 spare flip-flops with the clock pin tied
    Error: check_place.tcl, 138 2 checks failed in mode func

The first failure is the unconstrained D and SI of that flop. On the good
database the script passes with ``func: 113 spare flip-flops with the clock
pin tied``.

Base of a metal-only ECO
------------------------

A metal-only ECO may change wires and vias from M1 up, and nothing else.
``make check-base BASE_ODB=... BASE_GDS=... ECO_ODB=... ECO_GDS=...``
compares its database and GDS with the base's in two parts, which both run:

* ``scripts/compare_base.tcl`` writes name, master, location, orientation
  and placement status of every instance of each database, sorted by name,
  to ``BASE_CHECK_WORK`` (``build/base_check``) and fails on any instance
  removed, added or changed.
* ``scripts/compare_base_layers.py`` reads both GDS files, flattens the top
  cell and XORs every base layer on 20 um tiles with ``THREADS`` threads. It
  also compares the texts on those layers.

Every layer and datatype in either GDS must be in one of the script's two
tables, or the check fails on it as unclassified. The metal table holds M1
to M9 and V1 to V9 with their pin, label, net and blockage datatypes. Every
other layer of the platform's layer properties is base, together with the
layers that the DEF reader of ``flow/gds.sh`` writes. On the flow's GDS the
base layers present are these:

========= ============= =================================================
Layer     Name          Holds
========= ============= =================================================
1/0       well          cells
1/251     well pin      cells, ``VDD`` texts
2/0       fin           cells
3/251     P_SUB pin     cells, ``VSS`` texts
7/0       Gate          cells
10/0      GCut          cells
11/0      Active        cells
12/0      Nselect       cells
13/0      Pselect       cells
16/0      LIG           cells
17/0      LISD          cells
18/0      V0            cells
31/0      PLACEMENT_BLK placement blockages of the SRAM channels (top cell)
88/0      SDT           cells
97/0      SLVT          SLVT cells
98/0      LVT           LVT cells (RVT cells have no Vt layer)
100/0     BOUNDARY      cells
235/0     DIEAREA       die outline (top cell)
========= ============= =================================================

Note that 31/0 is not in the platform's layer map. KLayout's DEF reader
gives the ``PLACEMENT_BLK`` layer the next free number, so any other DEF
layer without a number in the map would turn up unclassified as well. The
SRAM cells are empty in the GDS, so only the instance part sees them.

The bad inputs were made from the detail-placed database of a build of
commit 10d8291 (``3_4_place.odb``, 86,962 instances), copied to a scratch
folder, with its GDS streamed by ``flow/gds.sh`` from a DEF written by
``write_def``. ``tests/cases/negative_base_odb.tcl`` moves the first placed
LVT or RVT logic cell by name one site east and swaps the second between its
L and R masters. The bad GDS is streamed from that database::

    DATABASE=place.odb OUTPUT_DATABASE=place_bad.odb $OR tests/cases/negative_base_odb.tcl
    make check-base THREADS=4 BASE_ODB=place.odb BASE_GDS=place.gds ECO_ODB=place_bad.odb ECO_GDS=place_bad.gds

    changed: 2 (master 1, location 1, orientation 0, status 0)
      _76731_: location (217.620, 2.700) to (217.674, 2.700) um
      clone7690: master INVx4_ASAP7_75t_R to INVx4_ASAP7_75t_L
    INSTANCES FAIL: 0 removed, 0 added, 2 changed of 86962 instances
     98/0    LVT                   85360        85361          0     0.116640          3  differs
    LAYERS FAIL: 15 of 18 base layers differ (1/0 well, 1/251 well pin, 2/0 fin, ...), 16 s
    BASE CHECK FAIL: instances layers

The moved tie cell changes every layer of its cell, and the swap only the
LVT layer. ``tests/cases/negative_base_gds.py`` changes a copy of the GDS
alone. Each change fails the layer part on its own:

=========== ========================================== ==================================
Change      GDS copy                                   Layer part
=========== ========================================== ==================================
``moved``   first standard cell one site east          15 of 18 layers differ
``swapped`` the same cell from L to R                  98/0 LVT differs
``added``   gate shape 0.016 x 0.100 um at the centre  7/0 Gate differs, 0.0016 um2
``unknown`` shape on layer 63/0                        63/0 unclassified, no XOR run
``metal``   M2 and M3 wires and a V2 cut at the centre passes, 18 layers identical
=========== ========================================== ==================================

A missing file fails the part that reads it (``INSTANCES FAIL: no database
...``, ``LAYERS FAIL: no GDS ...``), and a base GDS without any shape on a
base layer fails rather than passing empty. The placed database and its GDS
against themselves pass in 19 s on four threads::

    INSTANCES PASS: 86962 instances, same masters, locations, orientations and status
    LAYERS PASS: 18 base layers identical, 16 s
    BASE CHECK PASS: place.odb and place.gds keep the base's instances and layers under M1

``tests/cases/base_layout.py`` places rows of ASAP7 cells from the
platform's GDS with some M2 and M3 wiring, for trying the layer part without
a build. With 420 rows of 215 cells (90,300 instances) it takes 15 s.

Reports without a pass mark
---------------------------

``scripts/fit_wire_rc.py``, ``scripts/report_wire_gap.tcl``,
``scripts/compare_views.tcl`` and ``scripts/report_clock_groups.tcl``
measure and print; they judge nothing. Each stops with an error where its
input is incomplete (a net missing from the SPEF, an endpoint or a port
group without a path, no reference register in the SDC, no register with a
clock arrival). Those error paths were not exercised on a bad input.

