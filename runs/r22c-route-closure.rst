r22c: the last violation of r22b's detailed route
=================================================

r22c continues r22b (commit a7ba3a8's netlist and floorplan) from its global
route database, with the detailed route capped at 24 passes and a stage of
its own for what the main route leaves (commits 14f7c96 to f5e3536). It ran
on eight threads in a copy of r22b's build folder, so every stage up to
global route is r22b's to the byte. It did not reach sign-off.

Main route
----------

r22b's router came down to one violation by its 17th pass and then hung in
its 53rd, a pass on stubborn tiles, for 45 minutes. With the cap it repeated
r22b pass for pass and stopped after 24 passes in 4,356 s, with the same
single violation, and this time wrote its report::

    74463 27001 25221 3020 1098 599 413 324 230 137 95 64 37 31 31 28 16 16 6 6 6 1 1 1 1

    violation type: Metal Spacing
        srcs: net:_03190_ net:VSS
        bbox = (153.7050, 87.4630) - (153.7200, 87.4970) on Layer M3

Net ``_03190_`` ends on the scan input of a deposit-queue flop at x = 153.1
um, under the VSS and VDD stripes of M5 at x = 153.6 and 153.8 um. Its M3
wire runs on the track next to the stack's M3 landing on the VSS rail, 15 nm
from it. The spot lies 8 um west of SRAM column B, whose pins face it, in the
fullest part of the channel.

Repairs
-------

========================================= ======================================
Repair of the one violation               Violations after
========================================= ======================================
Route the net again (5 passes each)       2, then 3 (stopped)
Swap the flop with one 2.5 um away,       286 after 5 passes, 286 after 64
route the ten nets of both again          (two attempts stopped on DRT-1231 first)
Route the net again, 30 passes            stopped on DRT-1231
Take out the VSS via stack at the         two stops on DRT-1231, then 58 falling
crossing, route the net again             to 5 after 5 passes, and 5 after each
                                          of three more attempts (the last of 64)
========================================= ======================================

Routing the net again moved the problem rather than removing it. The swap
took ten nets, two of them clock-gate nets with eight flops each, out of the
most crowded part of the channel, and they could not all be put back: the
violations stay near the spot (282 of 286 between x = 130 and 160 um and
y = 70 and 110 um, 224 of them in x = 150 to 160 um and y = 80 to 100 um),
116 shorts and 112 end-of-line keep-outs among them, and 157 name a net of
the swapped flops. Each
incremental route also stopped at first on pins without an access point
(DRT-1231) on nets it had not touched, as the ECO stages have seen before.
The swap is not kept.

Taking out the stack at that crossing (three vias and the M3 landing, the
shapes of VSS wholly within 0.2 um of the violation) removes the obstacle
itself, as the router's PDN via repair would, and the rail keeps its stacks
at the other stripes. The route of the net then stopped twice on DRT-1231,
and the nets of those pins lost their wires too. With them, six nets settled at the same five
violations in four attempts, the last of 64 passes, and the stage failed
with its report (commit f5e3536)::

    Short            net5002, _25819_                   (74.196, 47.871) M3
    Short            bank_data[247], bank_data[27]      (130.320, 39.891) M3
    Lef58EolKeepOut  _03190_, net11056 (three)          (153.275, 83.646) M2

The old spot is clean. The two shorts lie where the nets of the DRT-1231
pins were routed again, far from it, and the scan net now meets a neighbour
4 um below it. Each attempt routes the nets named in the report again and
the router draws the same wires, so more attempts of the same kind would
not close them.

Not checked
-----------

No database of r22c is clean, so extraction, the ECO stages, GDS, views and
sign-off did not run, and nothing after global route is judged. The cause of
the hard spot, the channel's density beside the pins of column B, is read
from the violation and the repairs, not measured. The next layout needs the
room there before it is routed, for example a lower placement density in the
last 10 um before column B.
