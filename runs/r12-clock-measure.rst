r12 clock tree, measured
========================

These figures describe the clock tree of release 1.0, measured on r12's
final database (commit 9a46c77) with its extracted SPEF, before any work on
1.1. Power comes from the sign-off's per-instance power table of r12's
release run (TT, workload run) and from ``scripts/report_clock_power.tcl``.

Power
-----

The sign-off puts 7.37 mW of the 27.77 mW in its clock group, which is the
clock buffers, clock gates, dummy loads and clock wire. The clock pins of
the registers draw another 4.04 mW, counted in the sign-off's sequential
group. We took that figure from an OpenSTA run of our own at TT on the same
netlist and SPEF, with only the clock toggling: every clock net kept the
workload's rate, and every data net was still. The parts add up to the
sign-off's clock group to within 0.01%.

======================== ====== ======== =============================
Part                     Cells  mW       Note
======================== ====== ======== =============================
Register clock pins      9,423  4.04     own run, clock only
Trunk buffers            86     0.99     24 of them delay buffers
Leaf buffers             258    2.29     141 to registers, 117 to gates
Buffers below the gates  1,382  2.82     all BUFx24
Clock gates              468    0.31     ICGx1
Dummy loads              330    0.12
Clock wire                      0.84     41% of the clock nets' capacitance
======================== ====== ======== =============================

459 of the 460 gates that drive registers have three BUFx24 below them (a
root and two branches) for 4 to 27 registers; ``u_input.g287`` has five for
its 32. The SRAM gates have none. The buffers below the gates draw more than
the clock pins of the registers they serve.

Registers and gates
-------------------

2,082 registers run on the free clock and 7,341 behind the 468 gates. The
share of workload cycles for which a gate is enabled is the duty of its
enable net in the sign-off's workload activity. Clones of one gate share
their enable.

=================== ====== ========= ========
RTL gate            Copies Registers Enabled
=================== ====== ========= ========
u_labeler.g27141    32     860       65.2%
u_labeler.g27142    32     716       64.7%
u_labeler.g27140    32     565       64.7%
u_labeler.g27139    16     367       64.7%
u_labeler.g27138    4      72        64.7%
u_input.g288        2      53        28.2%
u_resolve.g6811     2      48        12.1%
u_deposit_queue     66     1,782     under 5% each
u_merge_queue       65     910       under 5% each
u_union             144    1,680     under 5% each
u_prompt_hist       64     256       under 5% each
=================== ====== ========= ========

The labeler's row registers are enabled in two cycles of three and carry
46.6% of the clock power. The 339 gates of the queues, the union engine and
the histograms are each enabled in under 5% of cycles and cost 1.03 mW
together, 0.85 mW of it in the leaf buffers that clock their gates every
cycle. The groups that are rarely enabled are gated already, and the
largest gated groups are enabled two cycles in three, so the report gives
no reason for an RTL change.

Where the 96 ps arises
----------------------

Late rise arrivals at SS on the extracted wires, by level:

=============================== ===== ============== ======
Pins                            Count Range, ps      Spread
=============================== ===== ============== ======
Inputs of the gates' leaves     117   210.3 to 282.8 72.5
Gate clock pins                 468   240.4 to 307.0 66.7
Inputs of the free leaves       141   322.1 to 355.1 33.1
All registers                   9,423 325.0 to 421.0 96.0
=============================== ===== ============== ======

The spread arises in the trunk of the gates' own tree. The tree builder
clusters the gates' clock pins four at a time over up to 67 um, and sets
that tree off against the free registers as a whole. Below the gates, each gate's registers lie
within a few ps of each other. The free registers' tree spreads over 33 ps
at the leaf inputs.

The same report on global-route wires (``make report-clock-groups
ROUTE=global``, which routes the saved database again without repair) gives
98.9 ps and a median of 394.3 ps, against 96.0 and 374.5 ps extracted.

Hold buffers
------------

The global route log of r12 says 2,503 hold buffers. The database holds
3,011 new ``hold`` instances after global route and 1,183 after the clock
tree stage, 4,194 in all (the legalizer's cell count in the same log agrees
with the database). We count from the database from now on. About 82% of
the global-route buffers sit on scan links, where one flop's output drives
the next flop's scan input, mostly behind the same gate. The 20 ps hold
margin at global route puts them there, not the spread.

Trial r12a put 2,997 buffers in at global route, not 494 more than r12. Its
tree moved about 600 buffers from one set of endpoints to another, along
with the skew: where buffers were added, the capture clock came 4.6 ps
later on average against the launch clock. Its one routed hold miss, -3.5
ps, is ``scan_in[3]`` through an input buffer to ``reset_n_q_reg/SI``. The
placement estimate read that wire at 49.0 ps and the extraction at 15.7 ps,
so global route saw enough slack and added no buffer, where r12 had one.
That is a wire-estimate miss on one port path, not an effect of the tree.

Release files
-------------

The files of r12 that are not committed, by SHA-256:

======================= ================================================================
File                    SHA-256
======================= ================================================================
6_final.gds             71795fcdd694d27299ce128605a7ff08acd443e426b1c000627d67aa9c144088
dtc_engine.v            ede8ddc98efa5ecba43ae81942d499fb6257b79a45f04b939b72e31c9399ce2c
dtc_engine_physical.v   d92ed0bf7c52041433e0913e44d03ced484b48ab39b9707091963eb04bab9ee9
dtc_engine.spef         6627886e34591e81a41dfa407f181ee8aa466d10dab5b51f6af0b0523b13a85f
======================= ================================================================

The SS and FF SPEF files are copies of ``dtc_engine.spef``.
