r5: stitch by clock net, first detailed route
=============================================

Commit d9e454d for the stages up to global route, 2a3f4d7 for detailed
route, ``make BUILD_DIR=build/r5 gds`` with eight threads. The RTL is the
frozen one of e68cedc and the outline the fixed 226.26 x 113.13 um die. Three
changes against r3 come from r3's clock-tree and global-route reports:

* The stitch visits the flops of each stripe clock net by clock net, free
  clock first, instead of by location alone.
* The SRAM clock gates are swapped to LVT before the tree, and the tree's
  hold margin is 5 ps instead of 10.
* Global route repairs slew, setup and hold on its own wires.

Placement and stitch
--------------------

Placement repeats r3 to within a few ps (WNS -4.8 ps and TNS -0.006 ns after
detailed placement, against -3.5 ps and -0.012 ns). The chains now change
clock net 699 times in all, where r3's stitch crossed between clock-gate
leaves on about 6,900 links::

    clock net changes along the chains: 699
    stitched 9423 flops into 8 chains

Clock tree
----------

=============================== ================ ================
Figure                          r3               r5
=============================== ================ ================
Hold endpoints before repair    about 4,500      735
Hold buffers                    6,146            1,206
Stage time                      1,771 s          752 s
Setup after repair (ps)         -3.7             -1.2
Hold after repair (ps)          -0.1             -5.5
Design area (um2)               13,893           13,536
SRAM clock arrival, SS median   472.7 ps         430.4 ps
=============================== ================ ================

The registers' clock arrival is unchanged: a median of 440.2 ps at SS and a
spread of 70.8 ps over all 9,423 registers (``make report-clock-tree`` on
``4_cts.odb``, placement wires). The LVT gates bring the SRAM clocks 42 ps
earlier, to 10 ps ahead of the registers' median. The hold left at -5.5 ps is
repaired on global-route wires in the next stage.

Global route
------------

No overflow on any layer, 1,016,402 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              618986        345259           55.78%             0 /  0 /  0
    M3              842195        451123           53.57%             0 /  0 /  0
    M4              647887        261009           40.29%             0 /  0 /  0
    M5              634949        204229           32.16%             0 /  0 /  0
    M6              415919        107633           25.88%             0 /  0 /  0
    M7              420472         56961           13.55%             0 /  0 /  0

============================== ========== ========== =========== ==========
Point                          WNS (ps)   TNS (ns)   Hold (ps)   Area (um2)
============================== ========== ========== =========== ==========
Global route                   -90.1      -5.49      -30.7       13,536
After slew and load repair     -87.3      -4.48      --          13,538
After setup and hold repair    +0.8       0          +4.8        13,549
============================== ========== ========== =========== ==========

Slew and load repair added 13 buffers on 7 nets, setup repair worked on 271
endpoints, and hold repair added 147 buffers for 140 endpoints. The worst
paths left are 0.8 ps into the merge queue and 1.1 ps in the labeler's
deposit planning. The stage took about 24 minutes. Its line in ``times.txt``
is missing, because the make that started it was stopped while the stage
ran on and wrote its database.

A trial of the same stage on r3's tree had taken that design from -147.3 ps
to -0.4 ps, with hold at +4.4 ps, before this run.

Detailed route
--------------

The first start stopped at once, since ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509). The second stopped in its first
optimization pass::

    Failed to find a path between pin u_grid0_hi.u_sram/rdata_out[41] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_grid0_hi.read_data\[41\] in worker
    of routeBox ( 31920 79800 ) ( 35910 83790 ).

The first pass had failed on four pins, all on the north SRAM of column A
(``rdata_out[41]``, ``wdata_in[28]``, ``wmask_in[0]`` and ``wmask_in[59]``).
The SRAM pins are 24 nm squares on M4, whose tracks lie at 0.012 um plus
multiples of 0.048 um. The floorplan had placed every SRAM exactly with
``place_macro -exact``. The south SRAMs sit flush with the core's bottom at
y = 2.160 um, which puts their pins on the tracks. The north SRAMs, flush with
the top row at y = 77.220 um, had every pin centre three quarters of a pitch
off its track (83.184 um for ``rdata_out[41]``), so the router had no clean
access to them.

Without ``-exact``, ``place_macro`` moves each macro by a few nm so that its
pins sit on their tracks. The north SRAMs now start at y = 77.232 um.
``make check-floorplan`` now also holds every SRAM signal pin to a track of
its layer, and on r5's placed database it fails as it should::

    FAIL: u_grid0_hi.u_sram: 208 of 208 signal pin shapes off their layer's tracks
    pass: u_grid0_lo.u_sram: 0 of 208 signal pin shapes off their layer's tracks
    FAIL: u_grid1_hi.u_sram: 208 of 208 signal pin shapes off their layer's tracks
    pass: u_grid1_lo.u_sram: 0 of 208 signal pin shapes off their layer's tracks

The fix changes the floorplan, so the next run starts again from there.

Not run on r5: the ECO stage, fill, GDS, views and signoff.
