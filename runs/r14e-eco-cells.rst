r14e: the ECO stage that adds cells, on r14
===========================================

The Vt-swap ECO keeps every wire, so it cannot mend a pin whose driver is
already SLVT. ``flow/eco_cells.tcl`` is the stage after it (``make
eco-cells``, ``5_4_eco_cells.odb``). It reads the routed database with the
flow's extraction per corner, runs ``repair_design`` to 5% under the slew
limit (304 ps at SS), and repairs setup or hold only where a path still
fails. It then legalizes the new and resized cells with every other cell
locked, destroys the wires of every net whose pins changed or moved,
routes those nets again (incremental global route, then detailed route),
and fails on any detailed-route violation, overflow, antenna violation or
unrouted net. Its log lists each cell added or resized, with its master,
place and nets. When nothing needs repair, it saves the database unchanged.

Trial r14e ran it on a copy of r14's ECO database and extraction, on four
threads.

Repair
------

Before the stage, 37 pins were over 304 ps and 11 over 320 ps, worst
``u_union.g11756/A2`` at 342.4 ps, with setup +12.4 ps and hold +9.7 ps.
``repair_design`` found 3 nets over the margin and added 6 buffers on them::

    added wire13542 BUFx6f_ASAP7_75t_L at (140.130 54.810) A=net13535 Y=net13534
    added wire13543 BUFx6f_ASAP7_75t_L at (137.106 72.630) A=_08293_ Y=net13535
    added wire13544 BUFx16f_ASAP7_75t_R at (186.300 48.060) A=net9719 Y=net13536
    added load_slew13545 BUFx16f_ASAP7_75t_R at (185.760 50.760) A=net9719 Y=net13537
    added load_slew13546 BUFx12f_ASAP7_75t_R at (61.506 2.160) A=net13539 Y=net13538
    added wire13547 BUFx16f_ASAP7_75t_R at (73.980 2.700) A=net10234 Y=net13539

These are the three nets of the slew trace (run record "r14: where the slew
misses come from"), among them ``net9719``, the fanout repeater's net that
carries all 11 pins over the limit. Legalization moved only the 6 new cells.
Setup and hold needed no repair. 9 nets were to be routed again.

Detailed route
--------------

The incremental detailed route never came clean on this database:

* The first attempt stopped with DRT-1231 on the ``SE`` pins of
  ``u_deposit_queue.entry_q[3][17]_reg`` and ``entry_q[8][100]_reg``, two
  flops at x = 167.3 um, 20 um from the nearest new cell, on nets the
  repair did not touch.
* With those two nets' wires destroyed as well, the router fell from 176
  violations to 50 by the third iteration and kept those 50 to the 64th:
  23 shorts, 21 end-of-line spacing and 6 others. Every one is between a
  rerouted net and a wire of an untouched net, for example::

      violation type: Short
          srcs: net:_21360_ net:net13539
          bbox = (55.8510, 3.1140) - (55.9670, 3.1320) on Layer M2

* With the wires of the 27 untouched nets in the report destroyed too,
  iteration 0 read 484 violations and the router again came down to 50,
  between the same 27 nets, all of them now routed again.

Since the same nets collide whether their wires are kept or routed anew,
the likely cause is their guides: within them the router finds no legal
path for all of them together. The incremental global route gives the new
nets guides through gcells whose tracks the kept wires already fill. We
have not proven this. Each attempt
costs about 15 minutes, since pin access and the first iteration cover the
whole die. No ``5_4_eco_cells.odb`` was written, so the final database, the
GDS, the sign-off and the shift simulation were not run on r14e.

The same stage in run r16 added 3 buffers on 2 nets and came clean in its
first attempt (0 violations after 5 iterations), with setup +22.2 ps and
hold +9.5 ps on its estimates. Its result is judged by r16's sign-off.

Still open
----------

An ECO that adds cells is only safe on this block when the incremental
route comes clean, as it did in r16.

A trial on the same repair destroyed every signal wire once the incremental
route had failed (89,250 nets) and routed the whole design again on its
guides. The router kept the iteration limit of 5 that the incremental
attempt had set, so it stopped after its 6th iteration::

    [INFO DRT-0199]   Number of violations = 56945.
    [INFO DRT-0199]   Number of violations = 17109.
    [INFO DRT-0199]   Number of violations = 15540.
    [INFO DRT-0199]   Number of violations = 797.
    [INFO DRT-0199]   Number of violations = 108.
    [INFO DRT-0199]   Number of violations = 55.

Most of the 55 are the same pairs as before (8 between ``net9498`` and
``net13535``, 6 between ``_74048_`` and ``net13536``), which supports the
guides as the cause rather than the kept wires. The trial's script is not
part of the flow. A rerun with the full 64 iterations was started; its
result is not in this record.
