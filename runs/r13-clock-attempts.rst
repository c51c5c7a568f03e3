r13: three attempts at the clock spread
=======================================

Release 1.0 (run r12) spread its register clock arrivals over 96.0 ps at
SS against the plan's 50 ps, and its clock drew 7.37 mW. The measurement of
r12's tree (run record "r12 clock tree, measured") put the cause in the
gated branches: three BUFx24 below every gate, and a tree of the gates'
clock pins whose leaf inputs were 72.5 ps apart. Each attempt below started
from r12's placement (``3_4_place.odb``, the same to the byte as any clean
build's) and ran the clock tree and global route stages of the flow with
its own clock script. We judged each at both stages with ``make
report-clock-groups``, on placement estimates and on global-route wires
(``ROUTE=global``).

Attempt 1: gates as leaves (r13a, r13)
--------------------------------------

Cause: the tree builder gives each gated net its own root and branch
buffers and balances the gates against the free registers as a whole.

Fix (commit 9b18cab): every gate is cloned down to 8 registers within 30 um
and drives them itself, its net left out of the tree
(``set_cts_config -skip_nets``). The gates' clock pins are clustered 16
within 25 um like the registers'. After the tree is built, the leaves of
the gates' tree, the gates (ICGx1 to ICGx5) and the free leaves (BUFx4f to
BUFx16f) are sized on the placement estimate to bring their pins nearest
the common median within 50 ps of slew, and delay buffers at the root of
the free tree make up for the gate's own delay::

    gate clock leaves: 98 drivers, target 311.6 ps
    free registers early by 24.5 ps
    root delay clkdelay_regs_07657: free registers early by 7.9 ps
    register leaves: 1580 drivers, target 347.9 ps
    register clock arrival at SS: 303.1 to 391.5 ps, median 349.8, spread 88.4

The clock tree stage first read -714 ps of setup, on a path from
``reset_n_q_reg`` through a synchronous reset fanout whose NAND2 took 607
ps before repair. r12 read -322.7 ps at the same point. Repair took both to
about -12 ps.

The same commit then ran as one ``make signoff`` from a clean checkout on
an empty build folder (run r13). Routed and extracted, the registers spread
over 73.8 ps (49.3 ps from the 1st to the 99th percentile) with a median of
303.9 ps. The sign-off failed two checks:

* ``electrical``: 7 to 14 pins over the 320 ps slew limit, worst
  ``u_labeler.g27140_clone36/SE`` at 325.9 ps (SS) and 334.1 ps (FF). A
  ``BUFx24_ASAP7_75t_R`` from the placement repair drives the test enables
  of 95 clock gates over 33 by 46 um. The ECO's slew round swaps only LVT
  cells. With RVT allowed as well (commit 6119bd9), a rerun of the ECO on
  r13's routed database swapped that buffer to SLVT and still read 332.0
  ps on the same pin, so the net is too long for any swap. Global route
  now repairs to a fanout of 32 (commit 2e4f716).
* ``record``: the figures moved from r12's (power 26.33 mW against 27.77,
  cell area 12,791 against 13,083 um2, 41,852 timed endpoints against
  39,910), as a change to the tree should.

Everything else passed: setup +18.9 ps (SS), hold +8.4 ps (FF), register
clock slew 35.6 ps at TT (r12: 49.2), port skew 20.8 ps (r12: 46.5), clock
power 5.92 mW (r12: 7.37). The sign-off's own clock skew figure fell from
90.4 to 66.2 ps.

Attempt 2: trunk wires buffered (r13b)
--------------------------------------

Cause: the last nets of the trunk are long, and the far leaves on them come
late. Fix: attempt 1 with the tree builder's ``-distance_between_buffers
30``, as trial r12a did on r12's structure. It read 95.2 ps at the clock
tree stage and 70.8 ps on global-route wires, worse than attempt 1 on both,
and global route repaired setup only to +0.7 ps. It was not routed.

Attempt 3: the gates' tree as deep as the registers' (r13c, r14)
----------------------------------------------------------------

Cause: in attempt 1 the gates' clock pins formed 98 leaves against the
registers' 141, so the tree builder stopped the gates' H-tree after three
levels against four (its log: "Stop criterion found. Max number of sinks is
15"), and the last nets of that tree drove up to 17 leaf buffers over
about 100 um. With 8 to a leaf the gates form 184 leaves and their H-tree
gets four levels::

    [INFO CTS-0019]  Total number of sinks after clustering: 184.

Fix (commit 9ff3e5c): the gates' clock pins go 8 to a leaf, so that the
gates' tree gets the registers' depth. The release run r14 is this flow.

Figures
-------

Register clock arrivals at SS, late rise, from ``make
report-clock-groups``; hold buffers are the new ``hold`` instances in each
stage's database.

=================================== ======== ======== ======== ========
Figure                              r12      Att. 1   Att. 2   Att. 3
=================================== ======== ======== ======== ========
Spread, clock tree stage estimate   92.1     88.4     95.2     72.5
Spread, global-route wires          98.9     62.2     70.8     52.9
Median, global-route wires          394.3    333.0    330.8    332.9
Spread, routed and extracted        96.0     73.8     --       59.3
Median, routed and extracted        374.5    303.9    --       305.5
Setup after global route repair     +8.7     +4.9     +0.7     +13.2
Hold after global route repair      +19.3    +19.0    +19.2    +18.8
Hold buffers, clock tree stage      1,183    1,385    1,493    1,778
Hold buffers, global route          3,011    3,643    3,230    3,245
Global route overflow               0        0        0        0
=================================== ======== ======== ======== ========

The hold buffers went up in every attempt, by 800 to 830 over both stages.
About 82% of r12's went on scan links. The chains are stitched by clock
net before the gates are cloned, so a chain now steps between clones of
one gate more often, and clones are sized apart. We have not traced it
further. The spread that is left comes from the free registers' trunk
(routed, the free leaves spread over 52 ps in r13), which attempt 2 did not
mend.

r14: attempt 3 with the fanout limit, one make signoff
------------------------------------------------------

``make signoff`` ran from a clean checkout of 9ff3e5c on an empty build
folder and was stopped in the clock tree stage when r13 showed the slew
miss. The same build folder then went on from a clean checkout of 2e4f716
(the ECO's RVT twins and the fanout limit at global route). The stages up
to the clock tree have the same inputs by content in both commits, so make
kept them, and the clock tree stage's database is the one that 9ff3e5c's
run wrote, the same to the digit as trial r13c's figures. Global route,
routing, ECO, views and sign-off ran at 2e4f716 on eight threads.

The fanout limit put 829 buffers into 440 nets at global route, and the
repair there then ended at -6.3 ps of setup (r13c: +13.2). The sign-off
ended ``SIGNOFF FAIL: 27 passed; failed: electrical, record``:

* ``electrical``: 11 pins over 320 ps at SS, worst ``u_union.g11756/A2``
  at 342.4 ps. The clock gates' test enables now pass. The ECO's slew
  round left 11 pins over the limit and 37 over its 5% margin, on nets
  whose drivers have no faster twin. A post-route ECO that adds buffers is
  what these need, and it is not scripted.
* ``record``: the figures moved from r12's, as in r13.

Everything else passed: setup +12.4 ps (SS), hold +4.7 ps (SS) and +9.5 ps
(FF), register clock slew 36.6 ps at TT, port skew 19.5 ps, IR drop 1.25%,
89,003 cells. The clock drew 6.35 mW of 26.76 mW at TT (r12: 7.37 of
27.77). Routed and extracted, the registers spread over 59.3 ps (48.9 ps
from the 1st to the 99th percentile) with a median of 305.5 ps (r12: 96.0
and 374.5). The own checks were not run, since the sign-off failed.

Release 1.1 is not made: r14 is better than r12 in spread, insertion and
clock power, but it is not signed off. Release 1.0 stays.

r14's placement and layout:

.. image:: images/r14_placement.png

.. image:: images/r14_layout.png
