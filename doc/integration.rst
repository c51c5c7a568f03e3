Integration notes
=================

``dtc_engine`` is a flat hard macro with one clock and one synchronous reset.
The track finder abuts its west edge, the trigger word leaves its east edge for
the global-trigger serializer across the die, and clock, reset and scan come
in on the south edge. This page gives what the chip sees at the block's
boundary and what the chip must provide.

Pins
----

========== ===== ====== ====== ===== ============================ =====================
Pin        Dir   Width  Edge   Layer Budget in ``func``           Driver or load
========== ===== ====== ====== ===== ============================ =====================
clk        in    1      south  M5    1.176 ns, centre of the edge BUFx2 driver
rst_n      in    1      south  M5    input delay 470 ps           BUFx2 driver
trk_valid  in    1      west   M4    input delay 470 ps           BUFx2 driver
trk_eoe    in    1      west   M4    input delay 470 ps           BUFx2 driver
trk_data   in    96     west   M4    input delay 470 ps           BUFx2 driver
trig_valid out   1      east   M4    output delay 588 ps          10 fF load
trig_data  out   64     east   M4    output delay 588 ps          10 fF load
scan_en    in    1      south  M5    held at 0 in ``func``        BUFx2 driver
scan_in    in    8      south  M5    ``shift`` mode only (10 ns)  BUFx2 driver
scan_out   out   8      south  M5    ``shift`` mode only (10 ns)  10 fF load
VDD, VSS   inout --     --     M9    supply straps                --
========== ===== ====== ====== ===== ============================ =====================

What the block leaves of each budget, as the worst slack on the final
database of run r16 (commit 883cfdc, release 1.1) with its extraction, the SDC as the
views are written (no input driver) and the derates, in ps:

=============== ============ =========== ============ ===========
Pins            Setup, SS    Hold, SS    Setup, FF    Hold, FF
=============== ============ =========== ============ ===========
``trk_*``       390.3        60.2        516.6        18.4
``rst_n``       452.8        88.2        565.9        27.4
``trig_*``      302.4        102.8       428.8        51.7
=============== ============ =========== ============ ===========

Port delays count from the mean clock arrival at the block's registers, so the
chip's clock tree must reach ``clk`` at the latency the block's timing model
states.

Budgets
-------

The track finder abuts the block and launches the stream from its own
registers. Its clock-to-output and output buffer take the 470 ps input delay,
which leaves 1,176 - 470 - 35 = 671 ps of the cycle, after setup uncertainty,
for our input path to the first register. Every west input is registered in
``dtc_input`` before any logic, so that path is a buffer tree and a flip-flop
setup.

The serializer is across the die, so the chip's repeated wire takes 588 ps of
the cycle. That leaves 1,176 - 588 - 35 = 553 ps from the clock edge at the
block's output registers to the east pins. Every output is driven straight
from a flip-flop in ``dtc_output``.

Drivers and loads
-----------------

Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R``, the size of the output
buffers of an abutting block. Outputs see 10 fF, which is the first repeater of
the chip's wire (about 1 fF of pin) and about 40 um of M5 or M6 before it. The
same figures apply to the scan and reset pins. The constraints use these values
in both modes.

What the chip must provide
--------------------------

* ``clk`` at 850 MHz, entering at the centre of the south edge.
* ``rst_n`` synchronous to ``clk``. The block does not synchronize it. After
  release the block clears its memories and takes no word for 130 cycles.
* One event per 382-cycle period, with each event's words, configuration
  packets included, in the first 128 cycles of its period. The end-of-event
  goes with the event's last word or alone. This meets the block's two rules
  (interface, Events and the end-of-event rule): an end-of-event is accepted
  at least 255 + L cycles after the last one, for a lag L of 0 to 2, and a
  word is taken only 382 or more cycles after the end-of-event before last.
  Ends can therefore be as close as 255 cycles, and every event gets its own
  trigger word 350 cycles after its end.
* ``scan_en`` low in functional operation.
* Power on M8 and M9 over the block. The block's supply pins are its M9
  straps. The static drop inside the block is held to 2% of the supply per
  rail, with each SRAM taken as 2.5 mW (an estimate, since the SRAM model is
  abstract). The chip's own drop to the block's pins comes on top.

Scan enable from the test controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds ``scan_en`` by case analysis, at 0 on the port in ``func``
and at 1 on the scan flops' SE pins in ``shift``. The branches of its tree
to the scan flops are therefore timed in neither mode, and those to the
clock gates' test enables only in ``shift``, against the 10 ns period.
``make report-scan-enable`` times the whole tree in the shift mode with the
case analysis lifted, at SS with the SDC's derates, on the final database of
run r16 (commit 883cfdc) and its SPEF. ``scan_en`` arrives at the port at 778.0
ps and reaches its last SE pin at 3,504.8 ps, 2,726.8 ps inside the block.
Against the 10 ns shift period the worst setup slack is 6,636.8 ps, at a
clock gate. The test controller must therefore change ``scan_en`` no later
than about 6.6 ns after the ``clk`` edge at the block's registers, and not
before that edge, which leaves the scan flops 86.7 ps of hold. The tree takes
more than two functional cycles of 1,176 ps, so ``scan_en`` may switch only
in a cycle at the shift period. In release 1.0 (r12) the tree took 1,356 ps:
in 1.1 the 1,438 gate clones load it, and global route splits it with
fanout repeaters.

============ ===== ============== ========== =========== ==========
SE pins      Count Latest arrival Worst slew Setup slack Hold slack
============ ===== ============== ========== =========== ==========
Scan flops   9,423 3,504.8        278.3      6,666.9     86.7
Clock gates  1,438 3,479.6        278.2      6,636.8     157.9
============ ===== ============== ========== =========== ==========

Figures are in ps. The clock gates have the worst setup because their own
clock pins are reached earlier than the registers'.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/dtc_engine/views/``, and ``make gds`` the layout:

=================================== ============================================
File                                View
=================================== ============================================
``6_final.gds`` (one level up)      Layout, SRAMs as empty cells of their LEF
``dtc_engine.lef``                  Abstract: pins on their edges and layers,
                                    obstructions on M1 to M7, supply pins on M9
``dtc_engine.v``                    Logical netlist, without fillers and taps
``dtc_engine_physical.v``           Physical netlist with taps, fillers and
                                    supply connections, for the chip's LVS
``dtc_engine_ss.spef``,             Parasitics of the routed wires, with the
``dtc_engine_ff.spef``              platform's via resistance
``dtc_engine_func.sdc``,            Constraints of each mode as timed after the
``dtc_engine_shift.sdc``            tree, written out in full
``dtc_engine_ss.lib``               Timing model at SS
``dtc_engine_ff.lib``               Timing model at FF
=================================== ============================================

The kit's extraction rules hold one corner, so the two SPEF files are copies
of one extraction, as in sign-off. Each Liberty file is written in a session
with only its own corner loaded, because with both loaded the fast model took
the slow clock-to-output. The models are written without the input driver of
our SDC, since a timing model would count that driver into every arc and the
chip's own driver would then be counted twice. The SDC files refer to a
register inside the block for the port budgets (``-reference_pin``), so they
serve with the netlist and SPEF, not with the Liberty models. The shift SDC
also names the SE pin of every scan flop, where it holds ``scan_en`` at 1.

The LEF, the two Liberty models and the two SDC files of run r18 (release
1.2) are committed in ``views/``, copied from its build by ``make publish-views``, and
the sign-off's ``rebuilt`` check compares them with the views of the build
it judges. The shift SDC of r18 still holds ``scan_en`` at 1 on the port,
which leaves every register behind a clock gate without a clock, so it
times only the scan links into free registers (2,082 of the 9,423 SI pins
on a CI build of the same flow) and no ``scan_out`` port. The chip should
not take its shift timing from that file. The next release run's view
replaces it. The SPEF, the GDS and the two netlists are not committed, and the
release's run record gives their SHA-256. ``make views`` after ``make final``
rebuilds every view, and ``make gds`` the layout, while ``make signoff``
builds both before it signs off.

``make compare-views`` checks the models against the block. It times a top
with one instance of each model under the block's budgets, moved onto an
ideal clock by the clock arrival at the budgets' reference register, and
compares each port group's worst slack with the flat timing of the final
database. Flat timing refers a budget to that register's late arrival in
setup and its early arrival in hold, so the model side takes the same
figures. It runs twice at each corner: with the SDC's derates in the flat
timing, and with every derate set to 1. Run r16 (commit 883cfdc), in ps:

====== ======= ========== ====== ====== ========== ===== ===== ==========
Corner Flat    Pins       Setup, Setup, Model      Hold, Hold, Model
       derates            flat   model  minus flat flat  model minus flat
====== ======= ========== ====== ====== ========== ===== ===== ==========
SS     5%      ``trk_*``  390.3  411.0  +20.7      60.2  76.9  +16.7
SS     5%      ``rst_n``  452.8  471.3  +18.5      88.2  106.0 +17.8
SS     5%      ``trig_*`` 302.4  326.6  +24.2      102.8 140.0 +37.2
SS     none    ``trk_*``  422.7  422.7  0.0        87.7  87.7  0.0
SS     none    ``rst_n``  483.0  483.0  0.0        116.9 116.9 0.0
SS     none    ``trig_*`` 314.3  314.9  +0.6       108.6 129.2 +20.5
FF     5%      ``trk_*``  516.6  529.2  +12.6      18.4  30.3  +11.9
FF     5%      ``rst_n``  565.9  576.6  +10.7      27.4  38.4  +10.9
FF     5%      ``trig_*`` 428.8  442.7  +13.9      51.7  71.8  +20.1
FF     none    ``trk_*``  536.7  536.7  0.0        37.3  37.3  0.0
FF     none    ``rst_n``  584.1  584.1  0.0        45.3  45.3  0.0
FF     none    ``trig_*`` 434.7  435.3  +0.5       54.8  64.9  +10.1
====== ======= ========== ====== ====== ========== ===== ===== ==========

With no derate, the inputs match to 0.0 ps at both corners. The models are
written with the SDC's derates loaded, but ``write_timing_model`` writes
nominal arcs, so the whole difference at the inputs is the 5% on-chip
variation of the block's own clock and data paths: 17 to 21 ps at SS, 11 to
13 ps at FF. At the outputs, setup differs by 0.6 ps with no derate, and hold
reads 20.5 ps (SS) and 10.1 ps (FF) optimistic, because a model's
clock-to-output arc carries one delay, the late one, for both analyses. The
chip should therefore either time the block's boundary flat (netlist and
SPEF) or take from the models' slack at least the derated differences of
this table: 21 ps of setup and 18 ps of hold at the inputs, 25 ps of setup
and 38 ps of hold at the outputs, at SS, and 13, 12, 14 and 21 ps at FF.
Every figure that involves the SRAMs rests on their typical-only abstract
view and is an estimate.

The comparison's first form, on r11, took the mean reference arrival for
both analyses and so also carried the reference register's own derate,
about 20 ps at SS; that is why r11's notes showed 40 ps at the inputs and
left the cause open.

Clock, power and estimates
--------------------------

The chip's tree drives ``clk`` at the centre of the south edge on M5. The
block's own tree takes it to the registers, and the port budgets refer to
the arrival at one register near the mean: 281.4 ps at SS (run r16, from
``clk`` with its BUFx2 driver; 350.3 ps in release 1.0). The chip's tree
must reach ``clk`` balanced against its own registers with that latency.
The block draws 26.7 mW at TT on the workload run, about 38 mA at 0.7 V,
and its own static drop is 1.25% on VDD and 0.92% on VSS.
The supply enters on the M9 straps (1.6 um wide, 21.6 um pitch), which sit
on M8 straps of the same size. The block's drop is counted from ideal
supplies on its M9 pins, so the chip's own drop to those pins comes on top.
The SRAMs' power (2.5 mW each) and timing are estimates from their abstract
views, and so are the power, the drop and every path through an SRAM.

Release 1.2 and later metal changes
-----------------------------------

Release 1.2 (run r18) adds 858 spare cells in 45 islands to the base layers
and keeps 1.1's function, pins and outline. Its LEF and SDC files are 1.1's,
and its timing models differ only in timing values. The budget, drop and
view-comparison figures on this page were measured on r16 (1.1) and were not
measured again on r18. The sign-off's own figures for r18 are close to r16's:
setup +19.9 ps, hold +8.1 ps, port skew 13.3 ps, 26.7 mW, and the same drop.

The next release (1.3) changes the function. An event whose configuration
set carries the configuration-error bit accepts no cluster, so its trigger
word has ``accepted``, ``lead_tracks``, ``lead_radius`` and ``lead_row`` zero
while ``config_error`` and the other fields are sent as before (interface
document, Trigger word). The change was rehearsed as a metal-only ECO on
1.2's base (run r18e), but it is now carried in the RTL and 1.3's layout will
be built from it, so the base layers need not stay as in 1.2. The chip takes
new timing models, a new GDS and new netlists. The change touches no port,
and the pins and the outline are set by the floorplan, which it leaves as it
is.

Release 1.3 also takes end-of-events that follow each other closely. 1.2
took an end-of-event as a boundary only 382 cycles or more after the last
one, so the track finder had to put every end in a fixed slot of the period.
From 1.3 an end is accepted 255 + L cycles after the last one, and a word is
ignored if it comes under 382 cycles after the end-of-event before last
(What the chip must provide). A stream that met 1.2's rule meets 1.3's and
gives the same words.

Open assumptions
----------------

* The Liberty models carry no on-chip-variation derate (Views): the chip
  takes the differences above from their slack or times the boundary flat.
