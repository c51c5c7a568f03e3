r19: main after 1.2, with every scan link timed in shift
========================================================

r19 is one ``make signoff`` from a clean checkout of commit 2218052 on an
empty build folder, on eight threads, with the shift SDC of commit c832244
pulled in before the views (no stage up to the views reads that SDC). Against
release 1.2 (r18) it adds the configuration-error gate of the output unit and
the shift-mode constraints that hold ``scan_en`` on the scan flops' SE pins
instead of the port. It is a trial of main, not a release: main still has two
open faults in its function (README, Closed and open), and the next layout
will carry their mend.

Why
---

The shift SDC of releases 1.0 to 1.2 held ``scan_en`` at 1 on the port. That
reaches the SE pin of every clock gate, and OpenSTA then passes no clock
through the gate, so in shift only the scan links into free registers were
timed: 2,082 of 9,423 SI pins and none of the 8 ``scan_out`` ports on the
stitched database (run record in the own-checks page). r18's "met in both
modes" covered only those. r19 shows what the shift mode reads on a routed
block when every link is timed.

Result
------

Every stage came through at its first try, in about 1 h 30 min up to the views
(global route 1,237 s, detailed route 2,753 s). The sign-off ended::

    SIGNOFF FAIL dtc_engine (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both fail by design on a build that is not a release. ``rebuilt`` compares
the build with 1.2's committed views, and the Liberty views and both SDC
files differ (the shift SDC now carries 9,423 pin case analyses).
``record`` fails on one figure: the timed endpoints rose from 41,850 to
43,333, because the clock gates' SE pins are now timed from ``scan_en``.
Every other check passed, ``slack`` with 36 of 36 items in both modes at
every corner.

The shift mode, from the sign-off's slack items and ``make
check-scan-timing`` on the final database with its SPEF::

    scan flops 9423, SI timed 9423, scan_out ports 8, timed 8
    corner   endpoints      setup      hold  worst setup, worst hold
    ss       SI            9260.1      11.9  u_resolve.stage4_count_q[7]_reg/SI, u_labeler.previous_occupancy_q[11]_reg/SI
    ss       scan_out      9076.9     135.7  scan_out[7], scan_out[4]
    ss       all           6658.7      11.9  u_merge_queue.g4892_clone1/SE, u_labeler.previous_occupancy_q[11]_reg/SI
    ff       SI            9360.0       8.8  u_resolve.stage4_count_q[7]_reg/SI, u_labeler.carried_q[278]_reg/SI
    ff       scan_out      9215.2      64.9  scan_out[7], scan_out[4]
    ff       all           8157.5       8.2  u_merge_queue.g4892_clone1/SE, u_grid1_hi.u_sram/waddr_in[3]
    SCAN TIMING PASS: every SI pin and scan_out port is timed in the shift mode

The worst shift setup is now ``scan_en`` to a clock gate's SE pin, 6.66 ns
at SS, a path the old SDC did not time. The worst shift hold at every corner
is the sign-off's port path from ``scan_in[1]``, +3.8 ps at SS, +7.8 at TT
and +5.1 at FF, the same figures as in func, since hold does not depend on
the period.

The own checks passed on the same build::

    SCAN CHECK PASS
    SCAN TIMING PASS: every SI pin and scan_out port is timed in the shift mode
    RESET X CHECK PASS
    registers at SS, late: insertion delay 307.5 ps (median), spread 58.7 ps over 9423 registers
    merge loop, u_union root to root                238.1 ps  (u_union.root_q[1][6]_reg/D)
    fold stage, into u_union sums                    31.7 ps  (u_union.radius_sum_q[4][11]_reg/D)
    row loop, u_labeler row registers               144.0 ps  (u_labeler.carry_sum_q[13][12]_reg/D)
    SLVT share 1.2% of 89524 cells, within 25%
    utilization 58.2% (cells and SRAMs), 58.6% with taps
    SPARES PASS: 45 islands, 858 spares (0.96%), +0.51 points, reach 15.12 um (21.38 um Manhattan)

Against r18
-----------

=============================== ============== ==============
Figure (SS unless named)        r18 (1.2)      r19
=============================== ============== ==============
Setup, func                     +19.9 ps       +13.5 ps
Hold, worst of all corners      +8.1 ps (FF)   +3.8 ps (SS)
Setup at global route           +14.3 ps       -5.1 ps
Shift SI pins timed             2,082          9,423
Shift ``scan_out`` timed        0              8
Hold buffers (tree + route)     4,322          4,429
Spread / median insertion       62.8 / 310.6   58.7 / 307.5
Clock / total power (TT)        6.30 / 26.71   6.30 / 26.71 mW
Placed cells                    89,398         89,524
Utilization                     58.2%          58.2%
IR drop VDD                     1.25%          1.25%
=============================== ============== ==============

Power and drop rest on the SRAMs' abstract model and are estimates, as are
the paths into and out of an SRAM. The RTL differs from r18's by one gate
of 28 bits, so the rest of the difference is placement noise: global route
read -5.1 ps on the deposit lookup of the union engine, which the Vt swap
took back after routing, and the hold figure moved to a scan port path.

Not done
--------

No ``--record``, ``publish-views`` or ``--release`` was run, because r19 is
not a release. The layout image is
`r19_layout.png <images/r19_layout.png>`_.
