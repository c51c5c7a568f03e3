r24: room in the SRAM pin gaps, and a band too full to route
============================================================

r24 is one ``make signoff`` of commit 94ddac5 on eight threads, from an
empty build folder. Against r22b it changes one thing: during global
placement a partial blockage of 65% lies over each gap between the channel
and an SRAM column's pins, so that r22c's hard spot (an M3 spacing 8 um west
of column B) gets more room. A copy of the same commit on six threads gave
the same figures at every report up to the end of global route. Both were
stopped in detailed route.

Placement
---------

The blockages did what they were meant to in the gaps, but the cells they
pushed out went into the deposit queue's band just west of column B, and
what came after placement gathered there. Cell area by 6 um strip, over the
full core height (``scripts/report_density.tcl``; a7d8406 is the flow
before the blockages, run to the repair stage on two threads)::

    x (um)                     128-134  134-140  140-146  146-152  152-158
    a7d8406, global placement    57.7     61.5     59.7     58.6     60.0
    a7d8406, after repair        66.9     85.1     79.1     86.3     76.9
    r24, global placement        60.6     65.1     62.3     57.2     37.4
    r24, after repair            70.7     90.5     86.2     86.1     46.7

The scan stage cloned 2,129 clock gates and the repair stage inserted 9,146
buffers in 1,824 nets, and most of what lands in the band is the deposit
queue's: 1,283 um2 of its cells in the 18 um from x = 134 to 152, against
149 um2 of slew buffers and 126 um2 of wire buffers there.

.. image:: images/r24_placement.png

Global route
------------

The first global route had no overflow (M2 58.74%, M3 59.32%), and the
clock tree and the first repairs went as in r22b::

    detailed placement   -4.5 ps        93,632 cells
    clock tree           -8.0 ps, hold +5.0 ps, 1,530 hold buffers, 95,238 cells
    first global route   -65.9 ps, hold -39.7 ps
    after slew repair    -374.0 ps
    after setup repair   +1.9 ps (6 endpoints left within the margin)
    end of global route  -541.8 ps, hold -179.3 ps, 98,244 cells

The last slew repair and its incremental route undid the setup repair. The
worst path now ends in the deposit queue, where an AO21x1 at x = 129 um
drives ``bank_data[196]`` to eight flops 20 to 28 um east of it. The net's
route goes up over column B to the top of the core and back (guides on M5
to M7 at x = 157 to 170 um, y = 84 to 111 um), 369.6 ps of wire. The worst
hold paths are scan links into the same band (-179.3 ps at
``u_deposit_queue.entry_q[2][170]_reg/SI``)::

    u_deposit_queue.g11025/Y (AO21x1)        221.5  1450.3 ^
    u_deposit_queue.entry_q[8][14]_reg/D     369.6  1819.9 ^
    slack (VIOLATED)                                -541.8

Global route did not stop the flow at that slack, so the detailed route was
started and then stopped by hand.

What changed
------------

Commit 4f84c72 spreads the cells again once the placement repair has added
them: the repair stage runs the global placer a second time from the
repaired positions with every cell in, at the placer's own utilization with
pin density (0.75), with the pin gaps still at 65% of it, and then repairs
again. On r24's repair database that took the band to 65 to 74% (x = 122 to
152 um), with the gap before column B at 45%, +0.9 ps before legalization and
-9.0 ps after it, in 136 s on four threads. Global route now also keeps a
copy of its database and stops the flow below -30 ps setup or -10 ps hold.
That check was run on r24's database and stopped it::

    global route ends at -541.8 ps setup and -179.3 ps hold, below -30 and -10 ps

Not checked
-----------

r24 has no detailed route, so whether the blockages alone would have
cleared r22c's spot is not known. The band's density is measured on cell
area only, without pins or wires.
