r9a and r9b: wire model, buffer trees, clock gate clones
========================================================

Two trials from r7's floorplan database (``2_4_pdn.odb``, the netlist of
commit e68cedc's RTL as r7 synthesized it), run stage by stage with eight
threads from a copy of the scripts. r9a has the changes of commits c976876
to 34dd980 and leaf clusters of 16 registers within 25 um. r9b adds the clock
gate clones of commit 222b9fe and was routed, extracted and given the ECO of
commit 8faa19d. Their scripts differ from those commits in one line: r9a
repaired hold at global route with the setup margin as well, which left hold
at +5.1 ps where the margin asks for 10.

Wire model
----------

r7 read -3.5 ps at global route and -54.8 ps on its extracted wires. We
fitted per-layer wire R and C and per-cut via R to r8's 85,278 routed data
nets and 1,485 clock nets (``scripts/fit_wire_rc.py`` on r8's final database
and sign-off's SS extraction)::

    layer   kind    wire_um   R_ohm_per_um   C_fF_per_um
    M2      signal   140842          29.74        0.1957
    M3      signal   254103          31.30        0.1828
    M4      signal   175935          18.01        0.2152
    M5      signal   112778          18.98        0.2010
    VIA12   signal   291572 cuts     17.52 ohm per cut
    VIA23   signal   605816 cuts     17.73 ohm per cut
    all     signal   784902          50.23        0.1955   (totals over length)
    all     clock     38352          45.65        0.1950   (totals over length)

The platform estimates 32.3 ohm/um for data nets and, with the clock set on
M5, 19.3 for the clock. The cuts carry about half of the routed resistance,
and the global-route estimate sees few of them. Our own extraction had no
via resistance at all, because the technology LEF gives the cuts none, while
sign-off's extraction sets it; ``flow/extract.tcl`` now sets the platform's
values too.

``scripts/report_wire_gap.tcl`` times the same endpoints on each estimate
and on the extraction. Gap is estimate minus extracted, over the 500 worst
endpoints:

====================== ========================= =========================
Database, check        Platform model (90th      Fitted model (90th
                       percentile, largest)      percentile, largest)
====================== ========================= =========================
r7, setup at SS        55.5 ps, 84.1 ps          11.2 ps, 47.5 ps
r7, hold at FF         5.1 ps, 45.8 ps           4.5 ps, 37.5 ps
r9b, setup at SS       19.1 ps, 40.7 ps          -0.6 ps, 8.0 ps
r9b, hold at FF        5.7 ps, 13.0 ps           6.6 ps, 16.4 ps
====================== ========================= =========================

On r7's worst endpoint (``u_labeler.pair_valid_q[9]_reg/D``) the platform
model read +5.4 ps, the fitted one -43.4 ps, the extraction -54.8 ps. The
fitted model reads the median endpoint 11 to 25 ps pessimistic, which costs
some repair but no miss. The margins at global route were set from r7's
figures: 15 ps of setup, 10 ps of hold, 10% of slew and load.

Buffer trees and chain heads
----------------------------

``remove_buffers`` before placement took out ABC's 9,443 buffers, and
``repair_design`` after placement put 7,413 sized buffers into 1,537 nets
(1,537 slew and 554 load violations). Setup after the placement repair was
+1.4 ps, as in r7. Each chain now starts at the free register nearest its
``scan_in`` pin.

Clock tree
----------

In r9a the fitted clock resistance made the tree deeper: 56 delay buffers
against 24, a median insertion of 510 ps on placement estimates, and -55.2
ps of setup after the tree's repair. The tree builder puts the clock gates
on a tree of their own and balances them against the free registers with
delay buffers, and seven labeler gates drove 72 to 716 registers each across
the die. Below those, three or four levels of buffers made the gates early
and their enables late (the worst path before repair was a gate's enable,
``u_deposit_queue.g9164/ENA``, at -184 ps). r9b splits each gate of more than
32 registers by location (117 clones).

================================== ============ ============ ============
Figure                             r7/r8        r9a          r9b
================================== ============ ============ ============
Clock gates                        357          357          474
Delay buffers in the tree          24           56           45
Setup after the tree's repair      -6.1 ps      -55.2 ps     -8.3 ps
Setup at global route, repaired    -3.5 ps      -0.4 ps      +15.1 ps
Hold at global route, repaired     +5.0 ps      +5.1 ps      +10.0 ps
Insertion, median, SS (placed)     --           510.0 ps     414.3 ps
Spread, SS (placed)                --           95.6 ps      85.2 ps
Insertion, median, SS (routed)     432.3 ps     --           367.7 ps
Spread, SS (routed)                99.6 ps      --           89.1 ps
Setup, routed, extracted           -54.8 ps     --           +9.4 ps
Hold, routed, extracted            -32.9 ps     --           -1.0 ps
Slew pins over 320 ps, SS          236          --           2
================================== ============ ============ ============

Global route had no overflow in either trial. r9b's detailed route took 2,661
s and ended with 0 violations. Its ECO (commit 8faa19d) swapped one slew
driver to SLVT and slowed two cells for hold, one of them the launching flop
of a scan link with no cell in between (``u_union.start_row_q[7][11]_reg``
into ``u_labeler.plan_row_q[4]_reg/SI``): hold +0.9 ps, setup +9.4 ps, no pin
over the slew limit, on our extraction.

What is not met
---------------

The spread of 89.1 ps routed is above the 50 ps of the plan. The free
registers spread over 52.9 ps, the gated ones over 89.1 ps, and the gates
themselves over 76.9 ps. Grouped by gate (a scratch report on r9b's routed
database), the registers of one gate lie within 2 to 8 ps of each other, and
every gate has two levels of buffers below it, so the spread comes from the
gates' own arrivals, from 228 ps (``u_input.g288_clone1``) to 298 ps
(``u_deposit_queue.g9159``), with the queues' gates the latest. The tree
builder balances the gates' tree against the registers' tree as a whole,
not gate by gate. A delay cell ahead of each early gate, sized from its
arrival after the tree, would close most of it, and was not tried. The
leaf sizes and the clones cut the insertion by 65 ps and the spread by 10 ps
only. Sign-off was not run on either trial.
