Integration notes
=================

``dtc_engine`` is a flat hard macro with one clock and one synchronous reset.
The track finder abuts its west edge, the trigger word leaves its east edge for
the global-trigger serializer across the die, and clock, reset and scan come
in on the south edge. This page gives what the chip sees at the block's
boundary and what the chip must provide.

Pins
----

========== ===== ====== ====== ================================== =====================
Pin        Dir   Width  Edge   Budget in ``func``                 Driver or load
========== ===== ====== ====== ================================== =====================
clk        in    1      south  1.176 ns, centre of the edge       BUFx2 driver
rst_n      in    1      south  input delay 470 ps                 BUFx2 driver
trk_valid  in    1      west   input delay 470 ps                 BUFx2 driver
trk_eoe    in    1      west   input delay 470 ps                 BUFx2 driver
trk_data   in    96     west   input delay 470 ps                 BUFx2 driver
trig_valid out   1      east   output delay 588 ps                10 fF load
trig_data  out   64     east   output delay 588 ps                10 fF load
scan_en    in    1      south  held at 0 in ``func``              BUFx2 driver
scan_in    in    8      south  ``shift`` mode only (10 ns)        BUFx2 driver
scan_out   out   8      south  ``shift`` mode only (10 ns)        10 fF load
VDD, VSS   inout --     M9     supply straps                      --
========== ===== ====== ====== ================================== =====================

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

Views
-----

``make gds`` and ``make views`` write the hand-off views from the final
database into ``build/dtc_engine/`` and its ``views/`` folder:

=================================== ============================================
File                                View
=================================== ============================================
``6_final.gds``                     Layout, SRAMs as empty cells of their LEF
``views/dtc_engine.lef``            Abstract with pins and obstructions
``views/dtc_engine.v``              Netlist without fillers and taps
``views/dtc_engine.spef``           Parasitics extracted from the routed wires
``views/dtc_engine.sdc``            Functional constraints as timed after the tree
``views/dtc_engine_ss.lib``         Timing model at SS
``views/dtc_engine_ff.lib``         Timing model at FF
=================================== ============================================

Each Liberty file is written in a session with only its own corner loaded,
because with both loaded the fast model took the slow clock-to-output. The
models are written without the input driver of our SDC, since a timing model
would count that driver into every arc and the chip's own driver would then
be counted twice. The shift mode's constraints are
``constraints/dtc_engine.shift.sdc`` as committed. The SRAM's timing view is
abstract and typical only, so the models' arcs through the SRAMs are
estimates.

Run r8 (commit cab3cbb) wrote these views. They are not handed off: the
block is not signed off, and its open misses stand in ``signoff/pending``
(hold from ``scan_in[4]`` by up to 20.8 ps, ten slew pins, one clock leaf
over the clock slew limit at TT, and the RTL comparison).
