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
database of run r12 (commit 9a46c77) with its extraction, the SDC as the
views are written (no input driver) and the derates, in ps:

=============== ============ =========== ============ ===========
Pins            Setup, SS    Hold, SS    Setup, FF    Hold, FF
=============== ============ =========== ============ ===========
``trk_*``       387.5        63.6        505.8        28.4
``rst_n``       423.0        107.1       542.5        44.9
``trig_*``      299.3        95.3        434.4        40.2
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
* End-of-event words at least 382 cycles apart, in a fixed slot of the event
  period. The track finder must send a lone end-of-event (``trk_eoe`` with
  ``trk_valid`` low) when an event ends early, rather than an end-of-event
  sooner than 382 cycles after the last one. An early end-of-event is not a
  boundary and is only flagged. The top-level owner has to accept this
  arrangement of the track finder's stream, and it stays open until then.
* ``scan_en`` low in functional operation.
* Power on M8 and M9 over the block. The block's supply pins are its M9
  straps. The static drop inside the block is held to 2% of the supply per
  rail, with each SRAM taken as 2.5 mW (an estimate, since the SRAM model is
  abstract). The chip's own drop to the block's pins comes on top.

Scan enable from the test controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds ``scan_en`` by case analysis in both modes, so the tree that
takes it to the scan flops and to the clock gates' test enables is timed in
neither. ``make report-scan-enable`` times it in the shift mode with the case
analysis lifted, at SS with the SDC's derates, on the final database of run
r12 (commit 9a46c77) and its SPEF. ``scan_en`` enters at 841.3 ps, the 470 ps
input delay after the clock at the budgets' reference register, and reaches
its last SE pin at 2,197.5 ps. Against the 10 ns shift period the worst setup
slack is 7,923.9 ps, at a clock gate. The test controller must therefore
change ``scan_en`` no later than 470 + 7,924 = 8,394 ps after the ``clk`` edge
at the block's registers, and not before that edge, which leaves the scan
flops 58.7 ps of hold. The tree alone takes 1,356 ps, more than the functional
cycle of 1,176 ps, so ``scan_en`` may switch only in a cycle at the shift
period.

============ ===== ============== ========== =========== ==========
SE pins      Count Latest arrival Worst slew Setup slack Hold slack
============ ===== ============== ========== =========== ==========
Scan flops   9,423 2,197.5        227.6      7,977.9     58.7
Clock gates  468   2,197.0        274.1      7,923.9     334.1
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
serve with the netlist and SPEF, not with the Liberty models.

The LEF, the two Liberty models and the two SDC files of run r12 are
committed in ``views/``, copied from its build by ``make publish-views``, and
the sign-off's ``rebuilt`` check compares them with the views of the build
it judges. The SPEF, the GDS and the two netlists are not committed, and the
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
timing, and with every derate set to 1. Run r12 (commit 9a46c77), in ps:

====== ======= ========== ====== ====== ========== ===== ===== ==========
Corner Flat    Pins       Setup, Setup, Model      Hold, Hold, Model
       derates            flat   model  minus flat flat  model minus flat
====== ======= ========== ====== ====== ========== ===== ===== ==========
SS     5%      ``trk_*``  387.5  409.8  +22.4      63.6  82.4  +18.9
SS     5%      ``rst_n``  423.0  445.2  +22.1      107.1 128.4 +21.3
SS     5%      ``trig_*`` 299.3  326.0  +26.7      95.3  132.4 +37.0
SS     none    ``trk_*``  423.7  423.7  0.0        95.7  95.7  0.0
SS     none    ``rst_n``  459.0  459.0  0.0        141.6 141.6 0.0
SS     none    ``trig_*`` 311.4  312.1  +0.7       100.8 119.1 +18.4
FF     5%      ``trk_*``  505.8  519.3  +13.5      28.4  41.1  +12.7
FF     5%      ``rst_n``  542.5  555.2  +12.7      44.9  57.9  +13.0
FF     5%      ``trig_*`` 434.4  450.0  +15.6      40.2  59.5  +19.3
FF     none    ``trk_*``  528.6  528.6  0.0        49.9  49.9  0.0
FF     none    ``rst_n``  564.5  564.5  0.0        66.7  66.7  0.0
FF     none    ``trig_*`` 440.1  440.8  +0.7       42.7  50.6  +7.9
====== ======= ========== ====== ====== ========== ===== ===== ==========

With no derate, the inputs match to 0.0 ps at both corners. The models are
written with the SDC's derates loaded, but ``write_timing_model`` writes
nominal arcs, so the whole difference at the inputs is the 5% on-chip
variation of the block's own clock and data paths: 19 to 22 ps at SS, 13 ps
at FF. At the outputs, setup differs by 0.7 ps with no derate, and hold
reads 18.4 ps (SS) and 7.9 ps (FF) optimistic, because a model's
clock-to-output arc carries one delay, the late one, for both analyses. The
chip should therefore either time the block's boundary flat (netlist and
SPEF) or take from the models' slack at least the derated differences of
this table: 23 ps of setup and 22 ps of hold at the inputs, 27 ps of setup
and 37 ps of hold at the outputs, at SS, and 14, 13, 16 and 20 ps at FF.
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
the arrival at one register near the mean: 350.3 ps at SS, 256.0 ps at TT
and 204.0 ps at FF (run r12, from ``clk`` with its BUFx2 driver). The chip's
tree must reach ``clk`` balanced against its own registers with that
latency. The block draws 27.8 mW at TT on the workload run, about 40 mA at
0.7 V, and its own static drop is 1.24% on VDD and 0.91% on VSS.
The supply enters on the M9 straps (1.6 um wide, 21.6 um pitch), which sit
on M8 straps of the same size. The block's drop is counted from ideal
supplies on its M9 pins, so the chip's own drop to those pins comes on top.
The SRAMs' power (2.5 mW each) and timing are estimates from their abstract
views, and so are the power, the drop and every path through an SRAM.

Open assumptions
----------------

* The end-of-event slot rule in "What the chip must provide" awaits the
  top-level owner's acceptance.
* The Liberty models carry no on-chip-variation derate (Views): the chip
  takes the differences above from their slack or times the boundary flat.
