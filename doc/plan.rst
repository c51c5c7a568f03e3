Displaced-track clustering engine: plan
=======================================

The engine sits on the Level-1 track-trigger chip, one per chip, and sees the
tracks of one phi sector and time slice. Every 382 cycles at 850 MHz (18 bunch
crossings, 450 ns) an event arrives with up to 128 tracks. The engine bins each
displaced track at its estimated production point in a grid of 256 phi rows by
32 radius bins, finds the 8-connected clusters of occupied cells, and sends one
64-bit trigger word a fixed 350 cycles after the event ended. What the ports
show is specified in the interface document (*Interface of the
displaced-track clustering engine*). This page is the design behind it: units,
pipeline, memories, sizes, clocking and floorplan.

The block is ``dtc_engine``, hardened flat in ASAP7 on one clock ``clk`` at
1.176 ns, with four ``fakeregfile_128x64`` two-clock 1R1W SRAMs.

Data flow
---------

Data flows west to east, and so does the floorplan.

================ ===================== ===========================================================
Unit             Module                Job
================ ===================== ===========================================================
Input            ``dtc_input``         Registers the west pins, splits tracks from packets, applies the track cap and the end-of-event rule
Configuration    ``dtc_config``        Shadow and active register sets, the event's snapshot
Extrapolation    ``dtc_extrap``        Cuts, production-point estimate, bins, prompt bin (six stages)
Prompt histogram ``dtc_prompt_hist``   Two 32-bin histograms, one per event buffer
Grid fill        ``dtc_fill``          Masked read-modify-write of the 2-bit cell counts, with row bypass
Event buffers    ``dtc_grid_sram`` x4  Two buffers of two SRAMs, gated read and write clocks
Event control    ``dtc_event_ctrl``    Event timer, buffer ping-pong, scan and clear addresses, memory clear after reset
Row labeler      ``dtc_labeler``       One row per cycle, labels, carried totals, merge pairs and deposits
Operation queues ``dtc_op_queue`` x2   Merge pairs (one out per cycle) and deposits (two out per cycle)
Union engine     ``dtc_union``         The label table in flip-flops: one merge, one fold and two deposits per cycle
Resolve          ``dtc_resolve``       Threshold, veto, accepted count, leading cluster, mean radius
Output           ``dtc_output``        Builds the word, clears its cluster fields under a configuration error, and drives the east pins from flops at the release cycle
================ ===================== ===========================================================

Event buffers
-------------

Each event buffer is two SRAMs, one for phi rows 0 to 127 and one for rows 128
to 255. A row of 32 cells is one 64-bit word, with cell r (radius bin r) in
bits [2r+1:2r]. The word address is row bits [6:0] and row bit 7 picks the
SRAM. Events alternate between the buffers, so while event N is scanned out of
one buffer, event N+1 fills the other.

Every track carries its buffer index down the pipeline. The last tracks of
event N are still being written when the first tracks of event N+1 enter the
extrapolation, and each goes to its own buffer.

Fill is a masked read-modify-write. A track reads its row, adds one to its cell
(saturating at 3) and writes the row back with a mask on that cell alone. The
read data comes one cycle after the address, so a second track on the same
row of the same buffer inside the three-cycle window must not use the SRAM's
data. We compare buffer and row, not the cell, and forward the whole updated
row from the newest write still in flight. Comparing the buffer keeps a track
of the next event from taking a count of the last one. Forwarding the whole row
is needed because the SRAM does not define its read data when a word is read
and written at the same edge. For the same reason the fill blocks the SRAM
read whenever it would meet a write of the same word, and takes the row from
the bypass instead. Our SRAM model returns the inverse of the old word in that
case, so a design that relied on the collision would fail its tests.

The scan reads rows 0 to 255 of the event's buffer, one per cycle, and writes
zeros into each row one cycle after reading it. By the time the next event for
that buffer (the event after next) starts, the buffer is empty, because the
input takes no word of that event until 382 edges after this one's end.

Row labeler
-----------

The labeler takes one row per cycle, straight from the SRAM read port, and
compares it with the previous row. Within the window of the two rows a blob is
a maximal range of radius bins in which either row is occupied, and a run is a
maximal range of occupied cells in one row. The interface document gives the
labeling rules. Here we describe how they are met at one row per cycle.

Where a blob's leftmost previous-row run sits depends only on the occupancy of
the two rows, and so do the blob boundaries, whether a blob has previous runs,
and the rank of each new blob among the new blobs of the row. All of these are
formed a stage ahead of the row loop, in two pipeline stages with prefix-tree
counts. The previous row's labels are held once per two-bin slot, so the loop
itself keeps a 16-way one-hot multiplexer and a small add of the next label
and the rank. We take the leftmost run rather than the smallest label because
a segmented minimum over 32 positions does not fit the row loop at the slow
corner. The union engine makes the smaller root the winner, so the choice
changes no result.

Totals (track count and radius sum) ride on each blob's leftmost current run.
That run carries the totals of the blob's leftmost previous run plus the counts
of the blob's current cells. The loop therefore holds a 16-way one-hot select of
the previous row's carried totals and one carry-save adder, and no carry chain.
The current-cell sums are formed a stage ahead, where the row's occupancy is
known. Every other previous run of the blob that carries totals is added into
one deposit per blob, to the blob's label. That sum reads the loop registers
but feeds only the deposit outputs, so it is pipelined after the loop.

A first version summed all carried totals of a blob inside the loop, with a
segmented parallel-prefix tree of carry-save adders over the 16 two-bin slots
(the carry-save tree of *Using the Carry-Save Adder, A Generic Adder Tree*,
arranged as the prefix trees of *EECS151/251A Discussion 11*, section Parallel
Prefix Trees). It was eleven full adders deep, 365 ps over the period in a
synthesis of the labeler alone at LVT and the slow corner (run r1). Moving that associative sum out of the loop into
a deposit is the argument of the same discussion's section Quick Aside:
Associativity. The union engine adds the deposit into the blob's cluster, so
no total changes.

After the loop the labeler forms up to 16 merge pairs and 16 deposits per row,
slot s for the previous-row run that starts at radius 2s or 2s+1. A run starts
at least two bins after the previous one, so each slot holds at most one run.

* A pair (blob label, run label) for each previous run of a non-null blob whose
  label is not null and differs from the blob's label. Each distinct pair is
  pushed once per row, from the lowest slot that forms it. Without that, the
  arms of one label inside a blob push the same pair once per arm, and a wave
  of such rows overflows the merge queue.
* For a non-null blob with current cells, one deposit of the summed totals of
  its carrying previous runs other than the leftmost, to the blob's label, in
  the slot of its leftmost previous run.
* For a blob with no current cell, or a null blob, a deposit of each carrying
  previous run's totals to the run's own label, in the run's slot.

A flush row (all empty) after row 255 ends every run, so every total left is
deposited. Labels are issued in raster order from 0. When all
``LABEL_ENTRIES`` are issued, a blob that needs a new label gets the null label
instead. Keeping dropped cells occupied under the null label keeps the one-hot
select a function of occupancy alone.

Queues and union engine
-----------------------

Pairs and deposits enter two queues, 16 pushes a cycle, compacted into
consecutive slots of a 128-entry circular buffer in 16 banks. The merge queue
sends one pair a cycle, the deposit queue two deposits.

The union engine holds ``LABEL_ENTRIES`` entries of root, track count and
radius sum in flip-flops, and a start row per entry for each event buffer.
When the table passes to an event (Latency budget) every root is set to its
own index and every sum to zero. A new label writes the current row into its
entry's start row in its buffer's bank.

* Merge (a, b) in cycle t: both roots are read, the smaller is the winner w and
  the larger the loser l. If they differ, every entry whose root is l is
  relinked to w in the same cycle, and (w, l) is registered for the fold.
* Fold in cycle t+1: the loser's count and radius sum are added into entry w.
* Deposit (x, c, s): in cycle t the root r of x is read from the root
  registers as held at the start of the cycle and registered with c and s. In
  cycle t+1 they are added into entry r, or into the winner of the fold of
  cycle t+1 when r is that fold's loser.

A deposit whose root loses a merge one cycle later is in the loser's sums when
that merge's fold reads them, so deposits never wait for the relink. Only a
root that lost in the very cycle of the lookup needs the redirect to the
winner. That keeps the decode and the multi-operand add out of the merge loop,
and the lookup and the add in separate cycles. A fold and both deposits can meet
one entry in one cycle, and then all three are added. When a merge's winner
loses the next merge, the second fold reads the first fold's result, because
each fold is registered a cycle after its relink.

The loop from the root registers through both lookups, the compare and the
relink broadcast back to the root registers is the block's critical path. The
fold into the sum registers is the next. Neither has a multicycle or false
path. Moving the fold out of the loop is the associativity argument of
*EECS151/251A Discussion 11* (section Quick Aside: Associativity). The smaller
label was issued first, so the winner's start row is the cluster's start row.

Worst-case queue backlog
------------------------

Drain rule: in each cycle the merge queue sends one entry and the deposit queue
two, from what they held at the start of the cycle. Pushes that do not fit after
the cycle's pops are dropped, lowest push slot kept first. ``drain_error`` is
set if a push of the event was dropped or an entry of it is still queued at its
drain check, 62 to 64 cycles after its flush row's pushes.

Merge pairs and deposits leave the labeler at up to 16 a row each. Under the
drain rule the backlog after a row is the largest excess, over the windows of
rows that end there, of a window's pushes over the pops of all its rows but the
first. A queue of D entries that sends p entries a cycle therefore drops a push
exactly when some k consecutive rows push at least D + 1 + p(k-1) entries. The
model's queue is held to this
rule on random push sequences in ``tests/test_model.py``, and ``dtc_op_queue``
takes its pops from the start-of-cycle level and cuts the pushes to the room
left after them in the same way.

One event alone pushes at most 64 pairs and 88 deposits (below), so it never
fills a 128-entry queue. Nothing is left at its drain check either. After the
flush row's pushes at most 60 pairs are queued (16 a row, 64 an event, one pop
a cycle) and at most 64 deposits (the most deposits of k rows, less two pops a
row for all but the first), which leave in 60 and 32 cycles. The flush row's
pushes land at E+273+L and the pops run to E+337, which gives 62 to 64 cycles,
and ``drain_error`` samples the empty flags at E+338.

No merge pair is ever dropped, because every pair costs its event two cells of
its own (2P <= C). Take a pair pushed in row u+1 for a previous run x of a blob,
and let w be the blob's previous run just left of x. The two are neighbours in
the blob, so no run of row u lies between them and every bin between them is
occupied in row u+1. We call such cells, which join two previous runs of a blob,
bridge cells, and those between w and x the bridge of x. The pair takes one cell
of the bridge of x. As its second cell it takes a cell of x that is not a bridge
cell of row u, if x has one. If x has none, w is not in x's blob of row u. If it
were, it would have x's label, and it would either give the blob of row u+1 that
label, so that x forms no pair, or form the pair itself from a lower slot. So x
is the leftmost run of its blob in row u, and since its cells are bridge cells
it lies right of the blob's leftmost run of row u-1. The bins of that run are
empty in row u, and so is the bin that separates the blob from w. All of them
lie between w and x, so the bridge of x has two cells or more, and the pair
takes its second cell there. Bridges of different runs are disjoint, and the
cells of x taken second are no bridge cells, so no cell is taken twice. An event
of 128 tracks thus pushes at most 64 pairs, which the queue holds even without a
pop, at any table size.

Deposits need more work. Every deposit ends at least one run that carries
totals. A chain of carrying runs starts only at a new label or at a fork, where
a labelled blob's leftmost previous run is an arm (a labelled run that carries
nothing). An event with NL labels and F forks therefore pushes at most NL + F
deposits. The first run of each chain and the arm that starts each fork are
distinct runs, so NL + 2F is at most C, and the deposits of an event are at most
(C + NL)/2. That is 88 at 48 entries.

Within a row, the bins bound the runs. A blob without current cells that
deposits j times spans at least 2j-1 bins, a labelled blob at least 2n-1 bins
for n runs in either row, and blobs are one empty bin apart. For a row with d
deposits, K carrying runs and A arms this gives 2d + 2K + A <= 33. Each deposit
of the next row ends one of the K carrying runs, so two consecutive rows push at
most 16 deposits and any k rows at most 16 for every two rows. That rules out
windows of up to 10 rows.

Windows of 11 and 12 rows are closed by ``model/queue_bounds.py``. It finds the
most deposits that a window can hold over every sequence of rows that keeps the
rules below, after any history of rows before the window, with the labels and
the 128 cells shared by the whole event. The rules, for row u, are these:

* The carrying runs of row u-1 continue, end in a deposit or end in a shared
  deposit, and the carrying runs of row u are the continued ones, one per new
  label and one per fork. A fork uses an arm of row u-1.
* The bins of the row pair hold 2d + 2K + A <= 33, and also 2(d-s) + 2K + 2A <=
  33 for s shared deposits. The current cells fit beside the deposits of blobs
  without current cells.
* A blob that keeps its label pushes at most one shared deposit, and a null blob
  appears only once every label is issued.
* Row u has at least K + A cells, and row u-1 has a cell over every gap of a
  blob in row u, so at least A cells.
* Each gap of a fork blob is covered by a carrying run that ends in the blob, an
  arm of row u-1 that starts no fork, the blob's continuing run, or an extra
  cell, which is charged to the cells of the event. A one-cell fork arm over a
  gap is paid for by a spare cell of an earlier row, found by following the
  covers back until one is not a fork arm that fills a two-bin gap.

At 48 entries and 128 cells the program finds these maxima, and no window of
13 rows or more holds more than the 88 deposits of a whole event.

======================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Rows in the window      1    2    3    4    5    6    7    8    9    10   11   12
======================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Most deposits allowed   16   16   32   32   48   48   63   64   76   78   84   86
Left after the window   16   14   28   26   40   38   51   50   60   60   64   64
======================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The second row takes off two pops for each row of the window but the first,
which gives the 64 deposits left after the flush row above.

Across a handover the queues hold the last event's backlog and the next event's
held entries together. When the next end comes 255 + L to 257 + L cycles after
the last one, the lag puts the next event's row r into the queues 1 + r cycles
after the last event's flush row, and its rows are held until the release at
E+348, 73 to 75 rows. Its row 0 pushes nothing, because the flush row ended
every run. So t cycles after the flush row the queues hold at most 60 - t pairs
and 64 - 2t deposits of the last event, and 16(t - 1) pairs and the most
deposits of t - 1 rows of the next one, with at most 64 pairs and 88 deposits
in all. The sums peak at 119 pairs (t = 5) and 124 deposits (t = 12), against
128, so no push is dropped at 48 entries. The margins are 9 and 4, and the
deposit margin rests on the same window rules as the one-event argument. The
held entries are applied by E'+157 of the next event's own end E', long before
its flush row.

A change to the labeler's push rules, the queue depth, the pop rate or the
schedule must be checked again. ``make queue-bounds`` does that and runs in
``ci-model``, for every pair of lags and the gaps that hold rows. It also runs
the model's labeler on 4,000 random and constructed grids, at 48 entries and at
1 to 8 entries where null blobs appear, and fails if a row breaks a rule or its
charge, or if a window holds more deposits than the table. The model's queues
take the worst patterns and random grids in pairs of events across a handover,
and the most seen there is 75 pairs and 94 deposits. The target takes about
45 s.

At larger tables the argument no longer closes. At 64 entries one event pushes
at most 96 deposits, but across a handover the bound reaches 138 deposits
against 128 (``queue_bounds.py --entries 64``), while the worst pair of events
found queues far less, so 64 entries is undecided. At 96 entries six rows of 16
isolated cells, two rows apart, push 96 deposits in 11 rows, which a 64-entry
queue would drop (``tests/test_model.py``). ``LABEL_ENTRIES`` can therefore not
grow past 48 without a new bound.

The worst patterns known are combs for merges and teeth for deposits. A comb is
a group of 16 new labels on even bins joined by a row of odd bins just below it,
which pushes 15 distinct pairs from 31 cells. The worst deposit pattern at 48
entries is a bar that forks into 16 teeth, which deposit without labels of their
own, followed by rows of isolated cells that use the remaining labels.
``model/worst_case.py`` builds these patterns and climbs from them and from
random grids of up to 128 tracks, with the queues taken as unbounded. With its
default settings (seed 1, five restarts of 3,000 steps) it finds the backlogs
below. They are search results. At 48 entries they stay under the 60 pairs and
64 deposits that the rules allow after the flush row.

============== ============================ ============================
LABEL_ENTRIES  Merges after flush (peak)    Deposits after flush (peak)
============== ============================ ============================
48             38 (39)                      51 (51)
64             50 (51)                      63 (63)
96             50 (51)                      76 (76)
============== ============================ ============================

At 48 entries the worst merge backlog drains in 38 cycles and the worst deposit
backlog in 26. Without the per-row de-duplication of pairs, a wave of arms of
one label leaves 73 pairs after the flush row at 64 entries, which is why it is
there. The bench run ``deposits`` carries the worst patterns at 48 entries.

At 48 entries neither a dropped push nor a late entry can happen, so
``drain_error`` stands as a guard only. For the same reason no bench case can
pin the exact cycle of the drain check, and a check one cycle early or late
passes the bench.

Latency budget
--------------

Cycles count from the edge E that samples an accepted end-of-event, and L is
the event's lag, 0 to 2 (interface, Events and the end-of-event rule). Each
buffer has its own timer in ``dtc_event_ctrl``, which runs its event from E to
the release. Accepted ends can be 255 cycles apart, so the next event's scan
runs while the last one drains and resolves.

=================== =================================================================
Edge                Step
=================== =================================================================
E                   The end-of-event word is sampled into the pin registers
E+1                 Decode, event boundary, configuration copy and the event's snapshot
E+2 to E+7          Extrapolation, six stages
E+8 to E+10         Fill read-modify-write, the event's last write lands at E+10
E+11+L              Scan start, the filled buffer is handed to the scan
E+12+L to E+267+L   Row r read at E+12+L+r and cleared one cycle later
E+268+L             Flush row
E+17+L to E+273+L   Row r's pairs and deposits enter the queues at E+17+L+r
E+274+L to E+337    The drain cycles after the flush row's pushes, 62 to 64
E+277 to E+326      Resolve marks the labels issued and not vetoed, one label a cycle
E+338               ``drain_error`` registered, the last fold has landed
E+340 to E+347      Resolve: threshold, count, tournament, division
E+348               Release strobe, and the table passes to a waiting event
E+349               Output flip-flops loaded, the word is sampled at E+350
=================== =================================================================

The labeler takes five cycles from a row at its input to the row's pushes:
the input register, two planning stages, the row loop and the output
registers. The union engine's table is final three cycles after the last pop.
One cycle is spare before resolve starts. The latency is 350 for every event,
10 under the limit of 360, so a later change of the labeler or the union engine
can take a few more cycles without moving the trigger word past the limit.

Overlapping events
~~~~~~~~~~~~~~~~~~

A scan takes 257 cycles, rows 0 to 255 and the flush row, and the labeler
takes the next event's row 0 straight after the flush row. The labeler's
per-event state is its label counters, which restart at the flush row, where
the ended event's label count and overflow flag are kept for its word. An
event whose end comes 255 cycles after the last one would start its scan two
cycles before the last flush row, so it starts two cycles late. The input
stage keeps this lag and takes an end only when the lag stays at 2 or less.
With L = 2 the drain window is 62 cycles, and at 48 entries the worst merge
backlog drains in 38.

Until the last event's release at E+348 the label table holds that event's
result. The next event's scan can start as early as E+268, so its pushes are
held in the queues, behind what the last event still has queued, and pop only
after the table has passed to it. The table passes at the later of the next
scan start and the last release. At that edge every root is set to its own
index and every sum to zero, and whatever the last event still has queued is
dropped, which its word has already flagged as ``drain_error``. Each queue
counts the held entries at its tail, and a push is held when its row came from
the other buffer than the table's event. Both queues are 128 deep for this
(Worst-case queue backlog).

Everything else that resolve or the word reads after the next end-of-event is
kept per buffer: the timer and lag, the track count and flags, the
configuration snapshot, the start rows of the labels, and the prompt
histogram. The drain flag, the label count and resolve itself serve one event
at a time, because the next event reaches each of them only after the last
one's release.

A buffer is empty again by E+270 and is not filled again before the event
after next. Its words come at least 382 edges after E, by the input's rule, so
the event after next reaches the buffer and its histogram after the release.

Resolve and output
------------------

Resolve reads the table after the drain. It marks every entry that is its own
root, lies below the number of labels issued, has a non-zero count at least
the event's TRACK_THRESHOLD, and is not vetoed by its own buffer's prompt
histogram at bin ``start_row >> 3``. It counts the marked entries, picks the
leading one in a tournament (most tracks, then lowest label) and divides its
radius sum by its count. The thresholds come from the event's snapshot of its
configuration, because the next event's set is already active. Limiting the
count to labels issued keeps unused entries, which are roots with zero sums,
out of the result when TRACK_THRESHOLD is zero.

Configuration and event boundaries
----------------------------------

A packet writes the shadow set. At an accepted end-of-event the shadow set is
copied to the active set, in stream order, and the ending event's set is kept
as its snapshot for resolve. Each extrapolation stage keeps its own copy of the
constants it reads and loads it when the boundary passes that stage, so the
last track of event N and the first track of event N+1, one cycle apart, each
use their own event's constants.

Each prompt histogram is cleared at its own event's release. The next event
that uses it, the event after next, takes its first word at least 382 edges
after that event's end, by the input's rule, and so after the release.

The snapshot is kept per buffer, since the next event can end before the last
one is resolved. Resolve and the output read the snapshot of the event they
serve.

Reset
-----

``rst_n`` is one synchronous reset for the whole block. It clears the control
state, the labeler's row registers, the queues, the table and both histograms,
and loads the configuration defaults. After it the engine writes zeros into
every word of the four SRAMs, 128 cycles with all four together, because their
contents are unknown at power-up and in gate-level simulation. No word is taken
at the first 130 edges after release, and no trigger word is sent for an event
cut by a reset.

Clocking, gating and test
-------------------------

``clk`` is the only clock. The SRAM clocks ``rclk`` and ``wclk`` are gated
copies of it, through the ASAP7 integrated clock gate behind the wrapper
``dtc_clock_gate``, enabled by the read and write enables of each SRAM. Further
clock gates are inferred by synthesis per enable group (table rows, queue
banks, extrapolation stages, histograms). Every gate takes its test enable
from ``scan_en``, so the whole clock tree runs in scan shift.

The RTL names the kit's RVT clock gate for the SRAM clocks. The flow swaps it
for the LVT gate of the same footprint before the tree is built, because the
RVT gate clocked the SRAMs 26 ps after the registers and their inputs, which
hold 50 ps, then failed hold by up to 44 ps (run r3).

Every register is clocked through exactly one leaf driver below the trunk:
its clock gate if it is gated, a leaf buffer if it is free. Nothing is
buffered below a gate. The structure, from the ``clk`` pin down:

================== ======================================= ==================
Level              What it drives                          Cells
================== ======================================= ==================
Root and trunk     an H-tree on M4 to M7, split by the     BUFx24 root,
                   tree builder into the gates' tree and   BUFx12f and BUFx24
                   the free registers' tree                branches
Free tree root     one or more delay buffers, as many as   BUFx12f
                   bring the free registers' median to
                   the gated registers'
Leaves             16 register or 8 gate clock pins within BUFx4f to BUFx16f,
                   25 um each                              sized for balance
Clock gates        8 registers within 30 um (width plus    ICGx1 to ICGx5,
                   height) each, at their centre           sized for balance
================== ======================================= ==================

The gates are cloned on the global placement, ahead of the scan stitch, so
that the chains can be ordered by clone. Each RTL gate's registers are
halved across the longer side of their box until every group holds 8 or
fewer within 30 um, and every group gets its own copy of the gate, on the
same clock, enable and test enable. The clones are legalized with the rest
of the cells at detailed placement. ICGx5, the strongest gate of one row
height, drives 8 such registers with about 40 ps of slew on the placement
estimate, where 14 registers over a wider box gave 70 ps. The gated nets
are then left out of the tree (``set_cts_config -skip_nets``), so that the
tree builder neither buffers them nor clocks a gate ahead of its registers.
In r12 it gave every gate a root BUFx24 and two more below it, 1,382 BUFx24
that drew 2.8 mW, more than the clock pins of the registers they served.
The larger ICGs (the DC variants) are not used, since their clock pin is
2.7 times as heavy and loads the leaf above them.

The tree builder clusters the gates' clock pins 8 within 25 um, where by
default it takes 4 over up to 67 um. With 16 to a leaf, as for the
registers, the gates' tree came out one level shallower than the registers'
tree, and its last nets drove up to 17 leaves over about 100 um (trial
r13a).
A register or gate that the clustering leaves on a trunk net gets a leaf
buffer of its own beside it, so that it sits one level down like its
neighbours. In r11 ``reset_n_q_reg``, placed beside the ``rst_n`` pin, hung
77 um from a trunk buffer and reached 60.5 ps of clock slew at TT against
60 ps.

Balance is then set by size, on the placement estimate at SS. The leaves of
the gates' tree are timed at each of seven sizes and each takes the size
that brings its gates' clock pins nearest their common median. A gated
register lies one gate below such a leaf, a free one one buffer below its
own, so the free registers come about a gate's delay early; delay buffers go
in at the root of the free tree, one at a time, while each brings the two
medians closer. Last, every clock gate (ICGx1 to ICGx5, all with the same
clock pin load) and every free leaf buffer is timed at each size and takes
the one that brings its registers nearest the median of all registers,
within 50 ps of slew. Every step keeps the leaves' loads and the clock
pins' capacitance, so the trunk above does not move much.

The spread of the register clock arrivals is budgeted at 50 ps at SS. At FF
the tree runs at about 0.6 of its SS delay, so the spread is about 30 ps
there, and the shortest paths, the scan links from one flop's output into the
next, take about 31 ps (r9b). Hold repair then needs at most one or two
buffers on a path, and at SS the spread costs 4% of the cycle. In r12 the
registers spread over 96.0 ps routed, and the spread arose in the trunk of
the gates' tree: the inputs of its leaves were 72.5 ps apart, the free
registers' leaf inputs 33.1 ps (run record "r12 clock tree, measured"). With
the structure above, trial r13c on r12's placement came to 72.5 ps on the
clock tree stage's estimate and 52.9 ps on global-route wires, with a
median of 332.9 ps, against r12's 98.9 and 394.3 ps on the same wires. We
expect the routed spread near 55 ps and the median near 310 ps, since in
r13 the routed median came 29 ps under the global-route one. What is left
is the trunk of the free registers' tree, whose last nets drive up to 11
leaves over up to 96 um, so that their far leaves come 40 to 50 ps after
the near ones, more than sizing a leaf can take back.

The clock power follows the cells. Leaving out the 1,382 BUFx24 takes back
about 2.8 mW and their 0.25 mW of wire at TT, and 1,431 gates in place of
468 add about 0.5 mW, so we expect the clock at about 5 mW against 7.4 mW in
r12.

Full scan uses eight chains, stitched after global placement. The flops are
cut into eight stripes west to east, and each chain visits its stripe clock
net by clock net: first the registers on the free clock, then those behind
each clock gate clone in turn, always stepping to the nearest flop. Each chain
starts at the free register nearest its ``scan_in`` pin, so that the port's
path is short and its register is clocked near the mean arrival to which the
input budget refers. Gated registers
are clocked about 13 ps earlier than free ones at the median (runs r3 and r5),
so a step from a free to a gated register leans the safe way for hold, and we
never step the other way. Stitched by location
alone, about 6,900 links crossed between clock-gate leaves, and most of the
hold buffers went on them (run r3). In clock-net order the chains change net
699 times, and the clock tree needed 1,206 hold buffers instead of 6,146 (run
r5). With the gates cloned after the stitch, 2,264 of the 9,415 links in
r14 stepped from one clone of a gate to another, and 883 of the clock tree
stage's 1,222 scan-link hold buffers sat on such steps. Cloned before the
stitch, trial r14h needed 4,327 hold buffers over the clock tree and global
route stages, against r14's 5,021 (run record "r14h: hold buffers traced"). The ASAP7 scan flop has only an inverted output and no reset, and our
resets are synchronous, so the scan swap is a script on the database. The
shift mode times the chains at 10 ns with ``scan_en`` held at 1 on the SE
pins of the scan flops. It is not held on the port, since from there it
would also reach the clock gates' test enables, and OpenSTA passes no clock
through a gate whose SE is held at 1. Only the links into free registers
would then be timed.

Floorplan
---------

The RTL was frozen at commit e68cedc, and releases 1.0 to 1.2 were built
from it. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit. There are two so far, the
configuration-error gate of the output unit (commit e14aa59) and the mend for
ends 255 cycles apart (commit f4aaaa3), and the outline stays as fixed at the
freeze. The second change brought the netlist to 58.5% of the core, a miss of
the 52% target that stands in ``signoff/pending``.

The outline is fixed from the frozen netlist. It is a 2:1 rectangle, long
east-west, sized for 52% utilization of cells and macros over the core, with
a margin m of 2.16 um between core and die on every side:

=================================== ===========================================
Item                                Value
=================================== ===========================================
Cells after the scan swap           11,430 um2 (frozen RTL, run r2)
Four SRAMs                          1,124 um2
Core area at 52%                    (11,430 + 1,124) / 0.52 = 24,142 um2
Die width W, from                   W = 3m + sqrt(m^2 + 2 x 24,142) = 226.2 um
(W - 2m)(W/2 - 2m) = core area
Core height, rounded up to rows     403 rows of 0.27 um = 108.81 um
Die                                 226.26 x 113.13 um, 25,597 um2
Core                                221.94 x 108.81 um, 24,149 um2
=================================== ===========================================

The die size is a fixed setting of the flow (``die_size`` in the block
settings), and the floorplan stops if a netlist no longer fits it at the
placement density of 62%.

Data flows west to east, and each group of units gets a region sized from its
synthesized cell area at 70% density over the full core height, in that
order. The space left over goes into gaps beside the SRAM columns, twice as
much on their pin sides, where the SRAM inputs take hold buffers. The table
below is for main's netlist (run r22b).

============== ================================================ ========== ========
Region         Holds                                            Width (um) Cells
============== ================================================ ========== ========
West strip     Input, configuration, extrapolation, histograms  16.3       9,183
SRAM column A  Buffer 0, rows 0 to 127 south and 128 to 255     8.4        2 SRAMs
               north, mirrored so that the pins face east
Channel        Fill, event control, labeler, both queues        107.2      53,127
SRAM column B  Buffer 1, pins facing west into the channel      8.4        2 SRAMs
Centre-east    The label table (``dtc_union``)                  31.6       18,582
East strip     Resolve and output, next to the ``trig_`` pins   12.5       8,483
============== ================================================ ========== ========

The channel is the widest region because the labeler and its 16-port queues
are most of the logic. It sits between the two columns, so both buffers' read
data reaches the labeler over the channel, and only the cell addresses of the
fill go east over column A and the three queue pops over column B. Up to
release 1.2 the table region was square, to keep the relink broadcast short.
With the 128-deep queues that left 0.7 um on the pin side of column B, the
placer put queue cells on both sides of the column, and global route
overflowed there (run r22). Sized over the full height, the table still
came out compact: in r22b the merge loop had +295.7 ps after placement,
against +218.7 ps with the square region.

The SRAM pins are all on one long edge on M4. Column A is mirrored, so both
columns face the channel. Each SRAM has a 2 um keep-out. Every SRAM pin must
be centred on an M4 track, or the router cannot reach it, so each SRAM is
moved by a few nm onto the track grid (the north SRAMs start at y = 77.232 um
instead of 77.220 um, run r5). The ``trk_`` pins are
on the west edge, the ``trig_`` pins on the east edge, and ``clk``, ``rst_n``
and the scan pins on the south edge with ``clk`` at its centre. Signals use
M1 to M7.

The regions size the floorplan and order the columns. They are not fences at
placement: exclusive fences made the placer stop on fixed cells (GPL-0301),
and packing the cells into them afterwards cost 180 ps of slack at
legalization (run r2). The SRAM columns, the pin sides and the netlist keep
the units in their order without them.

During global placement a partial blockage holds each SRAM pin gap at 65% of
the placement density, which leaves the SRAM nets and the hold buffers that
come after the tree about 40% of the gap. The clock gate clones and the
placement repair then add about a sixth to the cell area, most of it where
the queues' enables and write data fan out, so the placer runs a second time
after the repair, from the repaired positions with every cell in, at the
density it computes for that netlist (0.75 with pin density), and the repair
runs again. Without that second run the deposit queue's band came to 86-90%
and global route ended 541.8 ps short (run r24). With it the band is at 65-74%
and the detailed route was clean after its eighth pass (run r25).

The power grid has M1 and M2 rails, M5 and M6 stripes, M7 straps, and M8 and
M9 straps for the chip's power, with the block's supply pins on M9. A macro
grid joins each SRAM's M4 rails to M5.

Wire model and repair margins
-----------------------------

Repair before routing works on estimated wires, so the estimate must be
close to the extraction and the rest taken as margin. With the platform's
wire values, r7 read -3.5 ps at global route and -54.8 ps on its extracted
wires, so the repair never saw the worst 51 ps. We fitted the wire values to
r8's routed nets and their extraction (``scripts/fit_wire_rc.py``): per layer
the wire resistance and capacitance, and per cut the via resistance.

=========== ======================== ======================== ================
Layer       R, fitted (platform)     C, fitted (platform)     Routed wire
            (ohm/um)                 (fF/um)                  (um, data nets)
=========== ======================== ======================== ================
M2          29.7 (46.2)              0.196 (0.185)            140,842
M3          31.3 (36.3)              0.183 (0.154)            254,103
M4          18.0 (20.3)              0.215 (0.189)            175,935
M5          19.0 (19.3)              0.201 (0.172)            112,778
M6          11.9 (11.9)              0.202 (0.176)            67,270
M7          12.5 (12.5)              0.182 (0.147)            33,973
=========== ======================== ======================== ================

Vias carry about half of the routed resistance (1.2 million cuts at 8 to
18 ohm each), which the global-route estimate, with its few vias, does not
see. The placement estimate therefore takes the routed nets' total
resistance over their length, 50.2 ohm/um for data nets and 45.7 for the
clock (the platform has 32.3 and 19.3), and 0.196 fF/um.

Timed on the same endpoints of r7 (``scripts/report_wire_gap.tcl``), the
global-route estimate read the 500 worst setup endpoints better than their
extraction by up to these amounts in nine cases of ten:

=============== ================ ================
Check           Platform model   Fitted model
=============== ================ ================
Setup at SS     55.5 ps          11.2 ps
Hold at FF      5.1 ps           4.5 ps
=============== ================ ================

The repair at global route aims at 15 ps of setup, which covers that gap
with a few ps to spare. Slew and load are repaired to 10% under their
limits. A fanout limit of 32 applies to that repair, and ``repair_design``
splits such a net with its smallest buffer without coming back to the new
net's slew, so it runs a second time at once, and a third time after hold
repair, whose buffers load nets already repaired. In r14, with one pass, two
such BUFx2 drove 32 loads each over 86 and 102 um and routed at up to 342 ps
against 320 (run record "r14: where the slew misses come from").

Hold takes its margin from the largest gap of each kind of endpoint. The
hold margin was 10 ps up to r9, where the path from ``scan_in[1]`` to its
chain's first flop read +9.9 ps at global route and lost 15.8 ps on its
extraction, and 20 ps for every endpoint from r11 to r19. Most endpoints
lose far less. On r19 we timed each hold endpoint on the global-route
estimate (the worse of SS and FF) and took sign-off's worst slack over both
modes and all three corners (``scripts/report_hold_gap.tcl``). Over the
endpoints under 40 ps on the estimate, the gap was:

=============================== ========= ======== ======== ========
Endpoint                        Endpoints Median   99th     Largest
=============================== ========= ======== ======== ========
Scan link, one clock driver     5,750     0.8 ps   3.5 ps   11.8 ps
Scan link, two clock drivers    2,384     1.0 ps   9.7 ps   12.2 ps
D pin, one clock driver         389       1.4 ps   3.0 ps   3.9 ps
D pin, two clock drivers        1,269     1.9 ps   10.2 ps  12.0 ps
SRAM input                      170       6.8 ps   23.4 ps  24.9 ps
D pin from an input port        53        -4.6 ps  -0.2 ps  1.6 ps
SI pin from ``scan_in``         5         5.7 ps   7.9 ps   15.0 ps
=============================== ========= ======== ======== ========

Nearly every endpoint is worst at FF in sign-off. The estimate reads the
clock tree about 15 ps slower than the extraction at FF, which cancels where
both registers hang on one driver. Between two drivers the leaves move apart
by up to about 11 ps, and long data wires, such as the SRAMs' write masks,
add the rest. So the repair at global route aims at 12 ps
between registers, at 20 ps on paths from the input ports and at 25 ps into
the SRAMs, whose gap the old margin did not cover. The extra margin of the
last two is set as hold uncertainty on the capturing clock pins for the
repair alone. Before that repair, r19's registers sat mostly between 12 and
20 ps: at 12 ps the repair takes about 570 buffers where 20 ps took 3,176.

After routing, two ECO stages work on the extracted wires. The first swaps
the Vt of cells in place, which keeps every wire: failing setup paths to
SLVT, failing hold paths one flavour slower, and the drivers of nets over
5% under the slew limit to SLVT. The second inserts and resizes buffers
where a swap cannot mend a pin, legalizes only those cells and routes only
their nets again.

ECO readiness
-------------

The base layers carry spare cells, so that a late change of function can be
made in metal alone. They sit in small islands on a regular grid over the
whole core. The grid cuts the core into 9 x 5 cells of 24.66 x 21.76 um, and
each cell gets one island at its middle, moved to the nearest free spot where
the middle falls on an SRAM, its halo or a tap. From a cell's corner to its
middle is 16.4 um, and the islands are 2.9 or 4.2 um wide, so no point of
the core is more than about 16 um from one, against the target of 25 um
(15.1 um measured in run r18). Islands are
three rows high and placed after global placement, as fixed cells that the
later legalization works round, so the placement keeps the data flow of the
floorplan.

Every island gets the base kit. An island whose grid cell is at or above the
median placed utilization also gets the dense kit, since that is where most
fixes will be needed:

=============== ===== ====== ===============================================
Cell            Base  Dense  Why
=============== ===== ====== ===============================================
``INVx2``       2     1      Polarity fixes, and the inverting input of a mux
``BUFx4f``      1            Drives a new net of many loads, or a long one
``NAND2x1``     2     1      Universal gate, and the usual way to qualify
``NOR2x1``      2     1      Universal gate, and the usual way to clear
``AND2x2``      2     2      Masks a bit or a shared control (most fixes)
``OR2x2``       1            Sets a bit or merges two conditions
``AOI22x1``     1            Two-level logic in one stage
``OAI22x1``     1            Two-level logic in one stage
``AO22x1``      1            A 2:1 mux with an inverter (the kit has no mux)
``XOR2x1``      1            Inverts under control, parity and compares
``DFFHQNx1``    2     1      A state bit or a pipeline stage
Total           16    6
=============== ===== ====== ===============================================

With 45 islands, 23 of them dense, that is 858 spare cells, 0.96% of the
final cells (fill and taps aside), and 107 um2, half a point of utilization
(run r18). Each island also has three ``TIELOx1`` cells, and every spare
input, the flip-flops' clock pins included, is tied to one of them (16 pins a
tie at most). Outputs are left open. The spare flip-flops are plain
``DFFHQNx1`` cells, so they sit in no scan chain, and with their clock pin
tied they load no clock net.

The spare cells, their ties and the tie nets are dont_touch, so that no
repair, neither Vt-swap ECO and no ECO that adds cells changes them. The
tree builder stops on a dont_touch register, so the spare flip-flops lose the
mark for the clock tree step alone. Fillers go only into free sites, so they
never take an island's place. ``make report-spares`` measures the reach, the
share and the ties on a database, and fails on a miss.

A change after a release can be made as a metal-only ECO on the released base.
The function change is a patch in ``eco/NAME`` that ``make eco-source``
applies to an export of the tree, and the layout change is a patch of spare
connections (``eco/NAME/spares.eco``) that ``make eco-metal`` routes on the
base build's final database. That stage adds, removes, moves, resizes and
swaps no cell, routes again only the nets whose pins changed, and then writes
the GDS and the views. ``make eco-signoff`` signs the result off from the
export, with a [frozen] table against the base, and ``make check-base``
compares cells and base layers with the base on its own.

The configuration-error rule of the interface document (Trigger word) was
rehearsed in this way on release 1.2's base (run r18e), with the patch in
``eco/config_error``. The rule is now in the RTL, model and vectors, and the
next layout is built from the RTL, so that patch applies only at 1.2's base
commit bf4452e and no metal change is planned for it.

Sizes
-----

The size parameter was set from the first synthesis. At 64 entries the RTL
synthesized to 87,545 cells and 10,897 um2 (run r1). The table and resolve
scale with the entries, the labeler and the queues do not, so 48 entries, the
least accepted, comes nearest the planned 50,000 placed instances. At 48
entries the RTL synthesizes to 82,962 cells and 10,741 um2 (run r2). That is
still 66% over the planned size. The labeler (about 32,000 cells with its
two planning stages, the one-hot selects and the deposit sums) and the two
16-port queues (about 23,000 cells) carry most of it, and both are sized by
the one-row-per-cycle rate and the worst-case backlog rather than by the
table. The planned size is therefore corrected to about 90,000 placed
instances, under the ceiling of 100,000 cells. The close end-of-events added
about 8,100 cells, and main synthesizes to 91,155 cells and 12,139 um2 (run
r22), which leaves less than 9,000 cells for the tree, repair and hold buffers
and the spare cells.

=========================== ===============================================
Item                        At 48 entries
=========================== ===============================================
Label table                 48 entries of 7 + 8 + 12 bits, binary sums, and
                            8-bit start rows for each of the two buffers
Labeler carried totals      16 slots of 2 x 20 bits, carry-save
Queues                      128 x 12 bits (merges), 128 x 26 bits (deposits)
Flip-flops                  about 12,100, all scan
SRAMs                       4 x ``fakeregfile_128x64``
=========================== ===============================================

Verification
------------

The reference model (``model/dtc_model.py``) is bit-exact and cycle-exact at
the ports. It defines every truncation of the extrapolation, the labeling
rules with the null label, the pushes of pairs and deposits per row and the
drain rule, and it writes the vectors of the bench's twelve runs into
``tests/cases/`` (``model/gen_cases.py``). Each directed case checks with the
model that it reaches its purpose, and the generator fails if one does not.
``tests/test_model.py`` holds the model to hand-worked cases and to a flood
fill of random grids.

The testbench ``tb/dtc_engine_tb.sv`` was written from the interface document
alone. It drives a case cycle by cycle, compares every trigger word and its
cycle, derives the accepted end-of-events itself and checks that every event's
latency is 350. Its runs are ``workload``, ``random_1`` to ``random_3``,
``deposits`` (R1, R9, S1 and the worst backlogs), ``shapes`` (R2), ``config``
(R3), ``veto`` (R4), ``bypass`` (R5, S4), ``overflow`` (R6, S2), ``reset`` (R7,
mid-traffic resets, the first word after the clear, and resets at E+348 and
E+349) and ``errors`` (early and lone end-of-events, S3, the track cap, S5,
and three events under a configuration error, each followed by the same
tracks under a clean set).

Two more runs are listed misses of the bench, expected to fail until the label
table is mended (R6). ``label_cap_combs`` holds three combs of 31 tracks and a
cluster of 4, and ``label_cap_line`` a line of 48 tracks among 47 single cells,
both after a packet that sets D0_CUT to 0. Neither event holds more clusters
than LABEL_ENTRIES, yet the RTL runs out of labels on both. Their expected words
are the correct ones, built by the generator from a flood fill and the resolve
rules rather than from the model's labeler. The labels count and
``label_overflow`` depend on how a table issues its labels, so a mask file
leaves them out of the comparison, which the bench applies only under
``+mask``. The runs are kept out of the sign-off's list in ``design.json``.
``make bench-misses`` runs them, and it fails if either passes or fails in any
other way than on the fields listed in ``tests/cases/misses/misses.txt``
(``accepted`` for the combs, ``lead_tracks`` and ``lead_radius`` for the line).

The cluster core also has unit benches (``tests/unit/run.sh``), which compare
the labeler row by row with a reference written bin by bin, the union engine
cycle by cycle with a model of its own, and the queues with a serial-numbered
model, and which must catch a set of broken copies. The front end, the fill
with the event control and the SRAMs, and resolve have unit benches of their
own (``tests/unit/run_datapath.sh``), each against a reference written in the
bench.

Six of the 50 mutants of the last draw survive, and none of them can show at
the ports. The read clock gate's test enable inverted only lets idle clock
edges reach an SRAM whose read enable is low. An SRAM read enable stuck at 1
only adds reads whose data nothing uses. A wrong address of a start row's
reset write is overwritten when the label is issued. An early resolve prepare
is redone by the real one. The reset values of the labeler's previous labels
and of the table's radius sums are overwritten at every scan start before they
are read.
