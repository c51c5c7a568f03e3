r8: router's patches kept, slew swaps
=====================================

Commit cab3cbb. r8 starts from a copy of r7's routed database
(``5_2_route.odb``, with r7's stage hashes, so that make reruns only what
changed) and runs ``make BUILD_DIR=build/r8 gds views`` with eight threads:
the new extraction stage, the ECO, fill, GDS and the views. Two changes
against r7, both from r7's sign-off:

* ``extract_parasitics`` drops the router's patches from the database. r7's
  ECO extracted and then saved, so its final database had no patch, and the
  routing (Min_Area M2 19,770, corner spacing on M2 to M6), DRC (V1.M2.EN.2
  16,146 and more) and LVS (11 M2 wire ends) checks failed on it. The SPEF
  now comes from ``flow/extract.tcl``, a session that saves nothing, and the
  ECO reads it.
* The ECO also swaps to SLVT the drivers of pins over the slew limit.

ECO
---

From the ECO log (functional mode with the scan enable free, SS, extracted
wires)::

    worst slack max -54.8          (routed, extracted)
    worst slack min -32.9
    Vt swap round 1: 25 failing endpoints, worst -54.8 ps, 216 cells to SLVT
    Vt swap round 2: 1 failing endpoints, worst -11.3 ps, 9 cells to SLVT
    slew round 1: 236 pins over the limit, 32 drivers to SLVT
    slew round 2: 10 pins over the limit, 0 drivers to SLVT
    cells swapped to another flavour: 257
    worst slack max 1.4            (after the Vt-swap repair, extracted)
    worst slack min -32.9

The ten pins left over the limit are driven by cells that are SLVT already or
by registers. Stage times: extraction 72 s, ECO 182 s, fill 27 s, GDS 18 s,
views 118, 55 and 60 s.

Own checks
----------

``make THREADS=4 BUILD_DIR=build/r8 own-checks`` gives r7's figures: scan
shift and the four-state runs pass; register insertion 432.3 ps (median) with
a spread of 99.6 ps at SS; merge loop +130.8 ps, fold +3.9 ps, row loop
+45.9 ps; SLVT 1.5% (1,286 of 86,921 cells); utilization 55.7% of the core
(56.0% with taps).

Whole sign-off
--------------

``signoff run signoff/dtc_engine.toml -D build=build/r8 --out
build/signoff/r8 -j 8 --record``, 21 minutes: 24 checks passed and 4 failed
(``SIGNOFF FAIL``, since the pending list did not yet name them). Routing,
DRC and LVS now pass.

============ ===================================================================
Check        Result on r8
============ ===================================================================
slack        setup met at every corner in both modes (+1.4 ps, SS); hold -20.8
             ps at SS, -10.2 at TT, -7.7 at FF, all from ``scan_in[4]`` into the
             first flop of chain 4 (one endpoint, five at FF)
electrical   slew at SS: 10 pins over 320 ps, worst 332.4 ps
             (``u_union.g5978/A2``)
clocks       19 of 9,423 register clock pins over 60 ps at TT, worst 123.8 ps,
             all on ``clknet_1_1__leaf__11207_``: a BUFx24 leaf of a gated
             branch driving 16 flops over 26 by 19 um
rtl          3,154 of 5,980 registers differ; 2,536 RTL registers unmatched
routing      pass (6 of 6)
drc          pass (3 of 3; the deck ran on the windows it draws)
lvs          pass (7 of 7; the kit has no device deck: metal and vias traced
             to the cells' pins, the SRAMs as their LEF pins)
ir           VDD 0.97%, VSS 0.88% (static, ideal supplies on the M9 pins)
power        25.8 mW at TT on the workload run, of which 15.1 mW in the SRAMs
             (an estimate: their stated 2.5 mW and Liberty)
coverage     99.8% of lines, 99.3% of branches
mutants      26 of 30 (86.7%), 18 of 20 in control (90%)
gatesim      24 of 24 runs on the synthesized and the final netlist
============ ===================================================================

The figures went to ``runs/signoff.csv``. With the four failing checks listed
in ``signoff/pending``, a second whole run on the same build (``--out
build/signoff/r8b``, 24 minutes, no ``--record``) ended::

    SIGNOFF OPEN dtc_engine (not signed off): 25 passed; open: rtl, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and its record check passed against ``runs/signoff.csv`` (17 of 17).

Report excerpts
---------------

Worst hold path at SS, from the ECO log before the repair (the sign-off
figure is -20.8 ps, with the sign-off's own clock latency and input
budget)::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_labeler.new_label_valid_q_reg
     356.5   clock network delay to the reference register
     358.7 v scan_in[4] (in)
     391.4 v input7/Y (BUFx2_ASAP7_75t_L)
     420.9 v u_labeler.new_label_valid_q_reg/SI (SDFHx1_ASAP7_75t_L)
     441.2 ^ u_labeler.new_label_valid_q_reg/CLK (capture clock)
     453.7   data required time
     -32.9   slack (VIOLATED)

Picture
-------

.. image:: images/r8_layout.png

M2 blue, M3 red, M4 green, M5 orange, M6 violet, M7 teal (``make
layout-image``).
