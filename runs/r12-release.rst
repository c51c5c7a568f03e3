r12: closing and release run
============================

Commit 9a46c77, cloned into an empty folder with ``build/`` linked to an
empty folder under /var/cache, built by one ``make signoff`` with eight
threads. Against r11 (commit 6d3c02f) it changes one stage input: the clock
tree step gives a register left on a trunk net its own leaf buffer (commit
802ff9e). Everything up to the clock tree is r11's, to the digit.

Stage times: synthesis 271 s, placement 60 s, repair 164 s, clock tree
397 s, global route 1,373 s, detailed route 2,714 s (0 violations after 9
passes), extraction 67 s, ECO 155 s, views 237 s, sign-off 16 minutes. The
whole command took 2 h 12 min, sharing the machine with trial r12a and a CI
run.

The clock slew fix
------------------

r11 missed one item of ``clocks``: ``reset_n_q_reg/CLK`` at 60.5 ps at TT
against 60 ps. The register sits beside the ``rst_n`` pin, and the tree
builder's clustering had left it alone on the trunk net
``clknet_4_8_0_clk_regs``, 76.7 um from the trunk buffer. The step after the
tree now finds each register clock pin on a net that also drives clock
buffers or gates and lies farther than a leaf's diameter (25 um) from the
net's driver, and puts a BUFx12f beside it. From the clock tree log::

    trunk leaf clkleaf_trunk_0 on clkleaf_trunk_0_net7647 for reset_n_q_reg/CLK, 76.7 um from clkbuf_4_8_0_clk_regs
    registers given a leaf off the trunk: 1

On r11's placement no other register met the rule. The worst register clock
slew is now 49.2 ps at TT (``u_deposit_queue.entry_q[5][3]_reg/CLK``), and
the ECO found no clock pin over its SS threshold (52.8 ps at SS, against
66.7 ps in r11 before its swap).

Flow
----

From the stage logs (functional mode, SS for setup, the worse of SS and FF
for hold)::

    --- after clock tree repair      worst slack max -11.6   (r11: -66.3)
    --- global route, repaired       worst slack max 8.7, min 19.3, 14,301 um2
    Inserted 2503 hold buffers.      (r11: 2981)
    routed, extracted                worst slack max 16.3, min 9.8
    clock slew: 0 drivers to SLVT, worst register clock slew at SS now 52.8 ps
    slew round 1: 6 pins over the limit, 3 drivers to SLVT

Global route had no overflow; the busiest layers were M2 and M3 at 50%.
Setup at global route came out 6.3 ps short of its 15 ps margin (the repair
logged RSZ-0062), and the routed, extracted design read 7.6 ps better than
global route, where r11 read 4.9 ps worse.

======================================= ============ ============ ============
Figure                                  r9           r11          r12
======================================= ============ ============ ============
Setup, after the clock tree repair      --           -66.3 ps     -11.6 ps
Setup, global route (repaired)          +15.1 ps     +13.8 ps     +8.7 ps
Setup, routed, extracted                +17.1 ps     +8.9 ps      +16.3 ps
Hold, global route (repaired)           +9.9 ps      +17.7 ps     +19.3 ps
Hold, routed, extracted                 -6.0 ps      +6.8 ps      +9.8 ps
Hold buffers at global route            --           2,981        2,503
Slew pins over 320 ps, before the ECO   16           6            6
Cells swapped by the ECO                4            4            3
Placed cells (sign-off)                 85,626       88,216       88,242
======================================= ============ ============ ============

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` in both modes and ended::

    SIGNOFF PASS dtc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared with r11's figures and passed (setup and hold
within 2% of the period, every other figure within 2%).

=================== ===========================================================
Check               Result on r12
=================== ===========================================================
slack               setup +16.3 ps SS, +327.2 TT, +399.1 FF; hold +26.8 ps
                    SS, +19.5 TT, +10.4 FF (func; shift the same or better)
clocks              worst register clock slew 49.2 ps at TT (at most 60);
                    port skew 46.5 ps at SS (at most 58.8)
electrical          0 pins over; worst slew 318.5 ps at SS (limit 320), worst
                    load 17.4 of 23.0 fF
rtl                 pass: 9,871 of 9,881 registers proved, 10 on random runs
equiv, gatesim      pass; 24 of 24 gate-level runs
routing, drc, lvs   pass; 0 router violations, 726,930 um of wire
ir                  VDD 1.24%, VSS 0.91% (at most 2%)
power               27.8 mW at TT on the workload run, 15.1 mW of it in the
                    SRAMs (estimate), 7.4 mW in the clock
coverage, mutants   99.8% lines, 99.3% branches; 26 of 30, 18 of 20
=================== ===========================================================

Worst paths at SS, from the sign-off's ``slack`` items:

* setup +16.3 ps: ``u_resolve.stage4_index_q[0]_reg`` to
  ``u_resolve.stage5_remainder_q[9]_reg``
* hold +26.8 ps: ``scan_in[1]`` to ``u_labeler.carried_q[238]_reg/SI``
* hold at FF +10.4 ps: ``u_union.start_row_q[16][3]_reg`` to
  ``u_deposit_queue.entry_q[1][12]_reg/SI``, a scan link

The register clock arrival that the port budgets refer to is 350.3 ps at SS,
256.0 ps at TT and 204.0 ps at FF.

The worst slew, 318.5 ps of 320 at ``u_event_ctrl.g724/A2``, leaves 1.5 ps.
It passes, and the ECO's slew round works to the same limit, but a later
change that moves that net could break it.

Record and release
------------------

On the same build, after ``make signoff``, with the checkout at commit
5d63d27 (whose changes since 9a46c77 are the view comparison, a report and
the plan; no stage input)::

    signoff run signoff/dtc_engine.toml -D build=build/dtc_engine --out build/signoff/record -j 8 --record
    SIGNOFF PASS dtc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote r12's figures to ``runs/signoff.csv``. With that file::

    signoff run signoff/dtc_engine.toml -D build=build/dtc_engine --out build/signoff/release -j 8 --release
    SIGNOFF PASS dtc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``report.json`` gives ``"release": true`` with nothing left unrun. The
release run was repeated on the tagged commit; the README's Release 1.0
section gives its verdict.

Own checks
----------

``make signoff`` ran ``make own-checks`` on the final database after the
sign-off passed:

============================== ===============================================
Check                          Result on r12
============================== ===============================================
Scan shift                     pass: 8 chains of 1,177 to 1,178 flops
Four-state reset               pass: reset and workload runs
Clock tree                     insertion 374.5 ps median, spread 96.0 ps at SS
Merge loop, fold, row loop     +213.9 ps, +26.2 ps, +159.4 ps (routed, SS)
SLVT share                     2.0% (1,768 of 88,242 cells)
Utilization                    58.8% of the core (cells and SRAMs), 59.2%
                               with taps
============================== ===============================================

The latency is fixed at 350 cycles in every bench run, within the 360 of
the specification.

Pictures
--------

Placement of the final database (``make image PLACED=.../6_final.odb``):
west strip blue, channel green, label table red, resolve and output purple,
SRAMs orange, clock and repair buffers grey.

.. image:: images/r12_placement.png

All layers of the GDS (``make layout-image``):

.. image:: images/r12_layout.png
