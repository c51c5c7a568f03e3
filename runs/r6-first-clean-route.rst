r6: SRAMs on tracks, first clean detailed route
===============================================

Commit 12377b4 for the flow, ``make BUILD_DIR=build/r6 gds`` with eight
threads, on the synthesis netlist of r5 (the frozen RTL of e68cedc). The one
change against r5 is the floorplan: ``place_macro`` without ``-exact`` puts
the pins of the north SRAMs on their M4 tracks (y = 77.232 um).

The build folder of r6 was lost with the machine it ran on. The figures below
were read from its stage logs while it ran; no report excerpt or picture of
r6 survives, and r7 repeats the run from a clean checkout.

========================================= =========================
Figure                                    r6
========================================= =========================
Clock-net changes along the chains        626
WNS after detailed placement (ps)         -3.9
Clock tree stage                          538 s, 964 hold buffers
Setup / hold after the tree (ps)          -6.1 / +0.2
Design area after the tree (um2)          13,515
Global route                              1,534 s, no overflow
Wire length at global route (um)          994,579
Usage M2 ... M7                           54.9% ... 13.6%
Before repair at global route (ps)        setup -123.3, hold -23.1
After repair at global route (ps)         setup -3.5, TNS 0, hold +5.0
Design area after global route (um2)      13,535
Detailed route                            5,521 s, 0 violations
Routed and extracted, before the ECO      WNS -54.8 ps, TNS -38.5 ns,
                                          25 failing endpoints
========================================= =========================

The worst path left at global route ran from ``u_resolve.step_q[2]`` to
``eligible_q[47]``. With extracted wires the worst endpoint was
``u_labeler.pair_valid_q[9]_reg/D``: the worst slack fell by 51 ps from the
global-route estimate to the extracted wires, where a gain of 20 to 45 ps
had been expected from other ASAP7 blocks.

The ECO stage stopped in its first setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin u_resolve.g6353/Y net _61148_

``repair_timing`` estimates each net it changes from the global router's
routes, and a new session on the routed database has none. The ECO stage now
routes every net globally before the repair (commit db96515); the detailed
wires stay as they are.

Not run on r6: the ECO, fill, GDS, views and signoff.
