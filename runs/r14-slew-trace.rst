r14: where the slew misses come from
====================================

r14's sign-off failed ``electrical`` on 11 pins over the 320 ps
max_transition at SS. We traced every pin over the ECO's 5% margin
(304 ps) back through r14's stage databases with
``scripts/report_slew_trace.tcl``, at SS only. Each stage is timed as the
flow times it: placement estimates up to the clock tree, global-route
estimates on ``5_1_grt.odb`` routed globally again, the flow's extraction
(``5_2_route.spef``) on the routed and ECO databases, and the sign-off's
own extraction on the final database. One more column repeats global
route's first part, up to and including its ``repair_design`` and the
incremental route, on a copy of r14's ``4_cts.odb``.

Pins over the margin
--------------------

The final database with the sign-off's extraction has 37 pins over 304 ps
and 11 over 320 ps, the same 11 pins and slews as the sign-off's
``max_slew.rpt``. The 37 pins lie on three nets. The table gives each
net's worst pin, with slews in ps; a driver or master named in brackets is
the one the net had at that stage.

The table is written by ``scripts/report_slew_trace.tcl`` (``PER_NET=1``).
"Driver from" gives the repair that made the driver and the first stage
that has it.

+---------------------------------------------------+----------+---------------------------------------------+--------+-------------+-------------------------------+----------------------------+-----------------------+---------------------+---------------------------+---------------------------+-------------+----------------------+----------+
| Pin                                               | Net      | Driver                                      | Fanout | Length (um) | Driver from                   | placed                     | clock tree            | repair_design       | global route              | routed, extracted         | Vt-swap ECO | final, sign-off SPEF | sign-off |
+===================================================+==========+=============================================+========+=============+===============================+============================+=======================+=====================+===========================+===========================+=============+======================+==========+
| u_deposit_queue.g4029/A3 (worst of 6)             | _08293_  | u_deposit_queue.g3868 (AO32x1_ASAP7_75t_SL) | 27     | 66.9        | netlist, before placed        | 317.2 (AO32x1_ASAP7_75t_L) | 279.3                 | 284.8               | 285.4                     | 305.4                     | 305.4       | 305.4                | -        |
+---------------------------------------------------+----------+---------------------------------------------+--------+-------------+-------------------------------+----------------------------+-----------------------+---------------------+---------------------------+---------------------------+-------------+----------------------+----------+
| u_labeler.carry_sum_q[1][18]_reg/SE (worst of 17) | net10234 | fanout10242 (BUFx2_ASAP7_75t_SL)            | 32     | 85.8        | fanout repeater, global route | 129.6 (wire7444)           | 129.6 (wire7444)      | 370.0 (fanout10240) | 381.4 (BUFx2_ASAP7_75t_L) | 355.2 (BUFx2_ASAP7_75t_L) | 309.8       | 309.8                | -        |
+---------------------------------------------------+----------+---------------------------------------------+--------+-------------+-------------------------------+----------------------------+-----------------------+---------------------+---------------------------+---------------------------+-------------+----------------------+----------+
| u_union.g11755/B (worst of 14)                    | net9719  | fanout9727 (BUFx2_ASAP7_75t_SL)             | 32     | 101.9       | fanout repeater, global route | 280.3 (u_union.g8082)      | 281.0 (u_union.g8082) | 322.9 (fanout9725)  | 325.7 (BUFx2_ASAP7_75t_L) | 371.3 (BUFx2_ASAP7_75t_L) | 342.4       | 342.4                | 342.4    |
+---------------------------------------------------+----------+---------------------------------------------+--------+-------------+-------------------------------+----------------------------+-----------------------+---------------------+---------------------------+---------------------------+-------------+----------------------+----------+

Where the gap arises
--------------------

The flow's extraction and the sign-off's agree on these nets: the same
wire capacitance (20.38 fF on ``net9719``, 16.12 fF on ``net10234``,
12.84 fF on ``_08293_``) and the same slew to 0.1 ps on every pin. The
extraction is not the gap.

We find two classes.

================================= ====== ==================================
Class                             Pins   Nets
================================= ====== ==================================
Fanout repeater left unrepaired   31     ``net9719``, ``net10234``
Near the limit since placement    6      ``_08293_``
================================= ====== ==================================

Fanout repeaters left unrepaired (31 pins, all 11 over 320 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both nets are driven by a ``fanout`` buffer that global route's
``repair_design`` inserted under the fanout limit of 32. Neither driver
exists in the clock tree database. There, the 14 union pins hung on
``_69126_``, an OR2x2 with 35 loads read at 281 ps, and the 17 scan enable
pins on ``net7436``, a BUFx16f wire repeater with 39 loads read at 130 ps.
The split moved 32 loads of each net onto a BUFx2, the smallest buffer the
flow allows, over 102 and 86 um of routed wire. Routed and extracted, the
BUFx2 reads 371 and 355 ps at its far loads, with 280 and 346 ps at its own
output, so most of the slew is the weak driver on a long resistive wire.
The ECO swapped both BUFx2 to SLVT, which took 29 and 46 ps off, and could
do no more. The scan enable net is the class the fanout limit was added
for (r13's BUFx24 on 95 clock gate test enables), and here the limit made
a 130 ps net into a 310 ps one.

The global-route estimate already reads these nets over the limit right
after ``repair_design``. Global route's first part, repeated on r14's
clock tree database, inserted 827 buffers in 439 nets (r14's log: 829 in
440, so the repeaters' numbers differ by two) and then read 365 and 278 ps
on the two BUFx2 nets, and 1,925 pins over the 288 ps margin, 118 over
320 ps, on the estimate it had just repaired to. Run a second time on the
same estimates, right after the first, ``repair_design`` finds 63 slew
violations and inserts 123 buffers in 62 nets (trial below). The first
pass builds the fanout repeater's net and does not come back to repair
its slew.

Near the limit since placement (6 pins, under 320 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``_08293_`` is driven by an AO32x1 with 27 loads over 67 um. It read
317 ps on the placement estimate with an LVT driver, 279 ps at the clock
tree stage after timing repair there had made the driver SLVT, and 305 ps
routed and extracted. The wire capacitance grew from 11.5 fF on the
placement estimate to 12.8 fF extracted. The net is over the ECO's 5%
margin but under the limit, which is what a 10% margin on the global-route
estimate allows, and the ECO cannot help since the driver is already SLVT.

Hold buffers and resizing after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the 37 pins owes its slew to a hold buffer: the three nets have
no hold buffer among their loads in the final database, and their loads are
the same from routing to sign-off. A slew pass after hold repair in the
trial found 4 nets over the margin.

The fix
-------

Commit c26bf0e runs ``repair_design`` again in global route, with the
same margins, right after the first pass (before the incremental route)
and once more after hold repair. The fanout limit stays. Trial r14s ran
that ``flow/global_route.tcl`` on a copy of r14's ``4_cts.odb`` with two
threads. Figures are from the stage's own session, on its global-route
estimates, and from r14's log of the same stage.

===================================== ================ ================
Figure                                r14              Trial
===================================== ================ ================
Buffers, first ``repair_design``      829              829
Buffers, second pass                  --               123 in 62 nets
Buffers, pass after hold repair       --               8 in 4 nets
Setup after slew and load repair      -194.2 ps        -194.2 ps
Setup, global route (repaired)        -6.3 ps          -7.1 ps
Hold, global route (repaired)         +18.7 ps         +18.7 ps
Hold buffers at global route          3,243            3,241
Design area                           14,067 um2       14,108 um2
Pins over 288 / 304 / 320 ps          not reported     18 / 0 / 0
Same, routed globally again           1,949 / 544 / 87 43 / 5 / 5
Setup, routed globally again          -10.0 ps         -9.0 ps
Hold, routed globally again           +16.4 ps         +18.2 ps
Overflow, first global route          0                0
===================================== ================ ================

Pin counts and slacks on the first lines come from the stage's own
session, after its last incremental route. "Routed globally again" is
the trace script's session on the saved database, which routes it from
scratch. On the trial, r14's 37 pins now read 34 to 54 ps (union and scan
enable pins, on BUFx16f and BUFx12f repeaters with 9 to 14 loads) and
286 ps (``_08293_``, unchanged). The incremental routes wrote no
congestion report.

Routed globally again, the trial's database has 43 pins over 288 ps on
four nets. The 5 over 320 ps (342 ps at worst) are ``fill_write_mask[38]``,
a NOR2x1 with 4 loads and 25.4 fF of wire, which the stage's own session
read under 304 ps: the route from scratch is longer than the incremental
one. 27 pins are on ``net9992``, another fanout repeater's BUFx2 with 32
loads, at 290 ps, which the second pass took only just under the margin.
On r14's ``net9719`` the estimate read 14% under the extraction, so a
BUFx2 net left at 288 ps may route over the limit. Neither is settled
without routing the trial.

The fix does not win back the setup that the fanout limit cost (r13c ended
global route at +13.2 ps). The limit splits 440 nets for the sake of one
class of net, the scan enable and test enable trees, and it is these
splits that the repair then has to mend. The trial was not routed, so the
slews it leaves on the extraction are not known yet.
