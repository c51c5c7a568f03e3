r11: closing run
================

Commit 6d3c02f, cloned into an empty folder with ``build/`` linked to an
empty folder under /var/cache, built by one ``make signoff`` with eight
threads. Against r9 it repairs hold at global route to 20 ps instead of 10,
and its ECO swaps the driver of any register clock pin over 64 ps at SS to
SLVT. Everything up to global route is r9's, to the digit.

Stage times: synthesis 289 s, placement 64 s, repair 135 s, clock tree
415 s, global route 1,374 s (the hold repair took most of it, and a CI run
shared the machine), detailed route 2,583 s (0 violations after 9 passes),
extraction 56 s, ECO 140 s, sign-off 16 minutes.

Flow
----

From the stage logs (functional mode, SS for setup, the worse of SS and FF
for hold)::

    --- after clock tree repair      worst slack max -66.3
    --- global route, repaired       worst slack max 13.8, min 17.7, 14,298 um2
    Inserted 2981 hold buffers.      (r9: hold margin 10 ps)
    routed, extracted                worst slack max 8.9, min 6.8
    clock slew: 1 drivers to SLVT, worst register clock slew at SS now 66.7 ps
    slew round 1: 6 pins over the limit, 3 drivers to SLVT

======================================= ============ ============ ============
Figure                                  r8           r9           r11
======================================= ============ ============ ============
Setup, global route (repaired)          -3.5 ps      +15.1 ps     +13.8 ps
Setup, routed, extracted                -54.8 ps     +17.1 ps     +8.9 ps
Hold, global route (repaired)           +5.0 ps      +9.9 ps      +17.7 ps
Hold, routed, extracted                 -32.9 ps     -6.0 ps      +6.8 ps
Slew pins over 320 ps, before the ECO   236          16           6
Cells swapped by the ECO                257          4            4
Placed cells (sign-off)                 86,921       85,626       88,216
======================================= ============ ============ ============

Sign-off
--------

``make signoff`` ended ``SIGNOFF FAIL``: 27 checks passed, and ``clocks``
and ``record`` failed::

    FAIL  clocks       8 of 10 items passed
    slew/func/TT 60.529 ps (at most 60), reset_n_q_reg/CLK; 1 of 9423 pins over
    FAIL  record       13 of 17 items passed

The record check compared with r8's figures (cell area, hold, power and
wire length moved by more than 2%). Setup and hold are met at every corner
in both modes, with slew, load, routing, DRC, LVS, IR, equivalence, the RTL
comparison and gate-level simulation:

=================== ===========================================================
Check               Result on r11
=================== ===========================================================
slack               setup +8.9 ps SS, +325.4 TT, +405.7 FF; hold +19.0 ps SS,
                    +13.5 TT, +6.8 FF (func; shift the same or better)
clocks              one register clock pin over 60 ps at TT: 60.5 ps at
                    ``reset_n_q_reg/CLK``; port skew 46.1 ps (at most 58.8)
electrical          0 pins over; worst slew 317.8 ps at SS (limit 320)
rtl                 pass: 9,865 of 9,881 points proved, 16 on random runs
equiv, gatesim      pass; 24 of 24 gate-level runs
routing, drc, lvs   pass; 0 router violations
ir                  VDD 1.24%, VSS 0.91% (at most 2%)
power               27.8 mW at TT on the workload run, 15.1 mW of it in the
                    SRAMs (estimate), 7.4 mW in the clock
coverage, mutants   99.8% lines, 99.3% branches; 26 of 30, 18 of 20
=================== ===========================================================

The register clock arrival that the port budgets refer to is 346.7 ps at SS,
253.5 ps at TT and 201.8 ps at FF.

The clock slew miss
-------------------

``reset_n_q_reg`` sits alone near ``rst_n`` at the south edge and hangs on a
trunk net 78 um from its buffer. In r9 it read 62.0 ps at TT and 70.0 ps at
SS. The ECO swapped its buffer to SLVT: 66.7 ps at SS, 60.5 ps at TT. The
threshold of 64 ps at SS assumed that TT reads SS / 1.13, as r9's pin did;
here it read SS / 1.10. No swap is left on that net, and a cell added after
routing cannot be routed back in this flow (r7). The tree must give the
flop a leaf of its own, or the leaf limit must hold at the trunks too. The
miss stands in ``signoff/pending``.

With that row listed, a second whole run on the same build (``signoff run
signoff/dtc_engine.toml -D build=build/dtc_engine --out
build/signoff/record -j 8 --record``, commit a32f2b9, whose changes since
6d3c02f are documents, the pending list and the CI floorplan check) ended::

    SIGNOFF OPEN dtc_engine (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote r11's figures to ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` on the final database (``make signoff`` stops at the
failed sign-off, so it was run next, on the same build):

============================== ===============================================
Check                          Result on r11
============================== ===============================================
Scan shift                     pass: 8 chains of 1,177 to 1,178 flops
Four-state reset               pass: reset and workload runs
Clock tree                     insertion 371.7 ps median, spread 96.5 ps at SS
Merge loop, fold, row loop     +236.9 ps, +27.3 ps, +149.7 ps (routed, SS)
SLVT share                     1.9% (1,674 of 88,216 cells)
Utilization                    58.8% of the core (cells and SRAMs), 59.2%
                               with taps
============================== ===============================================

The latency is fixed at 350 cycles in every bench run, within the 360 of
the specification.
