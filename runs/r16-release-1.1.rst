r16: release 1.1
================

r16 is one ``make signoff FLOW_RELEASE=1.1`` from a clean checkout of
commit 883cfdc on an empty build folder, on eight threads. It is the
candidate flow of r14 with three changes:

* The clock gates are cloned on the global placement, ahead of the scan
  stitch, so that the chains are ordered by clone (trial r14h).
* Global route runs ``repair_design`` a second time right after the first,
  to mend the nets that the fanout limit splits with a BUFx2, and a third
  time after hold repair (trial r14s).
* The ECO stage that adds cells (``flow/eco_cells.tcl``) follows the
  Vt-swap ECO (trial r14e).

Result
------

Every stage came through at its first try. The sign-off ended::

    SIGNOFF FAIL dtc_engine (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``electrical`` passed, with the worst data slew at 304.0 ps against 320
(``u_union.g12911/B``). The two failures compare the build with release
1.0: ``rebuilt`` with 1.0's committed views, and ``record`` with r12's
figures (for example ``power_mw: 26.707, recorded as 27.774``). They fail
by design on any run that changes the layout. ``signoff run --record`` on
r16's build then wrote ``runs/signoff.csv``, ``make publish-views`` copied
r16's views into ``views/`` (the LEF is unchanged, the Liberty and SDC
files differ), and ``--release`` on r16's build at commit 9874a6e ended::

    SIGNOFF PASS dtc_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed on r16's final database::

    SCAN CHECK PASS
    RESET X CHECK PASS
    registers at SS, late: insertion delay 305.5 ps (median), spread 64.9 ps over 9423 registers
    merge loop, u_union root to root                220.1 ps  (u_union.root_q[11][2]_reg/D)
    fold stage, into u_union sums                    26.4 ps  (u_union.radius_sum_q[43][10]_reg/D)
    row loop, u_labeler row registers               171.7 ps  (u_labeler.carry_carry_q[13][17]_reg/D)
    SLVT share 1.3% of 88382 cells, within 25%
    utilization 57.7% (cells and SRAMs), 58.1% with taps

Stage by stage
--------------

=============================== ============ ============
Figure                          r16          r14
=============================== ============ ============
Setup, clock tree stage         -6.6 ps      -11.7 ps
Hold buffers, clock tree stage  1,444        1,778
Setup, global route, repaired   +13.5 ps     -6.3 ps
Hold, global route, repaired    +19.1 ps     +18.7 ps
Hold buffers, global route      2,882        3,243
Overflow                        0            0
Setup, routed and extracted     +22.2 ps     +12.4 ps
Hold, routed and extracted      +9.5 ps      +9.7 ps
Pins over 304 ps after Vt swaps 11           37
Pins over 320 ps after Vt swaps 0            11
=============================== ============ ============

Global route's second ``repair_design`` found 26 nets over the margin and
put 50 buffers on them, and the pass after hold repair 8 buffers on 4 nets.
Detailed route ended with 0 violations. The Vt-swap ECO left 11 pins between
304 and 310.1 ps, whose drivers were SLVT already: ten ``A3`` pins of
``u_deposit_queue`` (``g3939`` to ``g4110``) on the AO32x1 net ``_08293_``,
and ``u_event_ctrl.g1349/A2`` at 308.0 ps. The new ECO stage added three
buffers on the two nets::

    added wire12906 BUFx6f_ASAP7_75t_L at (140.130 54.810) A=net12899 Y=net12898
    added wire12907 BUFx6f_ASAP7_75t_L at (136.512 73.710) A=_08293_ Y=net12899
    added wire12908 BUFx6f_ASAP7_75t_L at (88.506 78.300) A=_12379_ Y=net12900
    route attempt 1: 0 violations after 5 iterations

The worst setup path at SS runs from ``u_labeler.prev_label_q[0][4]_reg``
to ``u_labeler.pair_valid_q[12]_reg``, arriving at 1,358.9 ps against
1,381.1 ps required.

Against release 1.0
-------------------

Sign-off figures at SS unless a corner is named. Clock power and total
power are at TT on the workload run and rest on the SRAM's abstract power,
so they are estimates.

=================================== ============ ============ =============
Figure                              r12 (1.0)    r16 (1.1)    Target of 1.1
=================================== ============ ============ =============
Register clock spread, routed       96.0 ps      64.9 ps      below 96.0
Median register insertion           374.5 ps     305.5 ps     at most 374.5
Clock power                         7.37 mW      6.30 mW      below 7.37
Total power                         27.77 mW     26.71 mW     below 27.77
Hold buffers, both stages           4,194        4,326        below 4,194
Worst data slew                     318.5 ps     304.0 ps     at most 304
Setup, worst                        +16.3 ps     +22.2 ps     met
Hold, worst (FF)                    +10.4 ps     +9.5 ps      met
Merge loop slack                    +213.9 ps    +220.1 ps    0 or above
Fold slack                          +26.2 ps     +26.4 ps     0 or above
Row loop slack                      +159.4 ps    +171.7 ps    0 or above
Clock slew at the registers (TT)    49.2 ps      36.2 ps      60 ps
Port skew                           46.5 ps      14.3 ps      58.8 ps
IR drop, VDD                        1.24%        1.25%        2%
SLVT share                          2.0%         1.3%         25%
Placed cells                        88,242       88,382       100,000
Cell area                           13,083 um2   12,811 um2   --
Outline                             226.26 x 113.13 um        unchanged
=================================== ============ ============ =============

The bench, coverage and mutant figures are the same as 1.0's, since the RTL
and the bench have not changed: latency 350 cycles in every event, interval
382, 99.8% of lines and 99.3% of branches, mutants 26 of 30 and 18 of 20 in
control.

Hold buffers miss their target by 132. Cloning before the stitch took 694
of r14's buffers off (run record "r14h: hold buffers traced"). Of the 2,882
added at global route, 2,471 sit on scan links, and 1,230 of those link
two registers on the same clock driver with no skew between them: the 20
ps hold margin asks for them (``scripts/report_hold_buffers.tcl`` on r16's
databases). The margin was set after r9, where a port
path lost 15.8 ps on its extraction, and we did not lower it in this
release.

The spread, 64.9 ps, is wider than r14's 59.3 ps. The free registers' tree
now comes late against the gated registers (free median 305.8 ps, gated
305.4, free maximum 345.8 against 334.7): the clones are placed on the
global placement and their registers move at legalization, so more gates
went to ICGx5 (142 against 97 in trial r14h, whose clock tree stage figures
r16 repeats) and the balance that the sizing found shifted. This is a reading
of the figures, not a traced cause. The plan's 50
ps stays a listed miss.

Pictures
--------

.. image:: images/r16_placement.png

.. image:: images/r16_layout.png

Release files
-------------

The files of r16 that are not committed, by SHA-256:

======================= ================================================================
File                    SHA-256
======================= ================================================================
6_final.gds             96e483515c5a087a7ba631d3bd7e8e3051973f723b7a7c9360eaf5622832c796
dtc_engine.v            4b77ecb505a7d038be81d206202fdc05af9bfc1053761d05a37c4b10481ec461
dtc_engine_physical.v   784412f0427cee8c7e2479ee1af9043a77aa5f05c289c3a690dc5e224ed28775
dtc_engine.spef         4ac2af1ca13ff363ad09272d8858896f509e0e65afe44878ec0deb15698cb4fe
======================= ================================================================

The SS and FF SPEF files are copies of ``dtc_engine.spef``.

Found after the release
-----------------------

CI on commit 9874a6e failed its supply check on the stitched database::

    FAIL: 2166 supply pins are unconnected

These are the supply pins of the 1,083 clock gate clones, which 1.1 makes
in the stitch stage and which the repair stage connected one stage later.
Sign-off's ``grid`` and ``lvs`` checks on r16's final database passed, so
the layout is not affected. Commit 88596c4 connects them in the stitch
stage, and run r17 builds main from there.

r17 is one ``make signoff`` from a clean checkout of 88596c4 on an empty
build folder, on eight threads. Up to the ECO stage that adds cells it
repeated r16 figure for figure: 1,444 hold buffers, -6.6 and +4.9 ps at
the clock tree, +13.5 ps of setup at global route, the same violation count
at every detailed-route iteration down to 0, and an extraction that differs
from r16's only in its date line. The Vt-swap ECO again left 11 pins over
304 ps, and the ECO stage again added 3 cells. Its final DEF
(``6_final.def``, written after the ECO stages and fill) is byte for byte
r16's. Its views and sign-off had not run when this record was written, so
main's ``make signoff`` after the fix is not yet confirmed by its own run.

What was not run
----------------

Release 1.0's commit 10bbc9f was not built again. Run r15 rebuilt 1.0
from main with ``FLOW_RELEASE=1.0`` and matched r12 (run record "r15:
release 1.0 rebuilt from main").
