r23: a label table that reuses entries, on the model
====================================================

The label table caps labels, not clusters: a label that loses a merge keeps
its entry to the end of the event, so an event with fewer clusters than
``LABEL_ENTRIES`` can run out of labels. r23 asks, on the model alone, how
large a table must be for every event of at most 48 clusters to come out
exact when the table takes finished clusters out into the result while the
scan runs and reuses the entries of dead labels. No RTL was written.

The study model
---------------

``model/label_study.py`` drives the model's labeler rules and queue timing
cycle by cycle. The labeler takes the lowest free entry instead of the next
count, and gives each allocation a key (the count of allocations so far),
which keeps the raster order for the leader's tie-break. Pairs and deposits
pass the two queues under the model's drain rule. A merge relinks every
member of the losing root, and its fold takes the smaller key and its start
row into the winner.

An entry is idle when no run of the labeler holds its label and both queues
have popped every push that names it. Each cycle the table frees the idle
entries that are not roots, and retires up to k idle roots that no other
entry points at: the cluster is evaluated into the result (threshold, veto,
accepted count, leader) and its entry freed. We took a freed entry to be
usable by the labeler three rows later, since the free list is read in the
labeler's second planning stage, and the last retirement to land by E+339.
A blob that finds no free entry gets the null label, and a cluster that
touches a null blob is poisoned and not counted, so that above the cap every
counted cluster is whole.

Two labeler changes were also tried. With *elide*, a label that has had one
run in every row and no push (so its entry holds nothing) is released by the
labeler as soon as it joins an older label, and no pair is pushed for it.
With *finish*, such a label whose run ends is released at once and its
deposit carries its key and start row and is retired at the deposit pop,
past the table.

Exactness is judged against an 8-connected flood fill: the counted clusters,
their track counts, radius sums and start rows, and the leader's tie-break.
``python3 label_study.py check`` compares the study's labeler with the
model's ``label_grid`` (2,328 traces) and its queues with the model's
``simulate_queue`` (1,200 runs), exactly. Each comparison was seen to fail on
a wrong input, and reusing an entry without waiting for its queued
operations is caught on three events.

Results
-------

The events are the 176 of ``label_study.py cases`` (the three events of the
model tests, the patterns of ``model/patterns.py``, the starts of
``model/worst_case.py`` and combs followed by rows of single cells) and the
three worst events that a hill climb and sweeps of comb and fork families
found, kept in ``tests/cases/label_table_events.json``. All run on one
thread each::

    python3 label_study.py cases
    python3 label_study.py least --rates 1 all --entries 60 --grids ../tests/cases/label_table_events.json
    python3 label_study.py least --rates 1 all --entries 30 --elide all --finish --grids ...
    python3 label_study.py least --rates 1 all --entries 60 --handover 74 --grids ...

=================================== =============== ============================================
Table                               Least entries   Set by
=================================== =============== ============================================
Retire and reuse                    80              E4: three 14-tooth combs, then single cells
Retire and reuse, elide and finish  53              E5: three chains of forked teeth, then singles
Retire and reuse, with the handover 88              E7: singles, four 11-tooth combs, singles
No reuse (labels issued)            88              E7
=================================== =============== ============================================

At 48, 56 and 64 entries the plain scheme misses 39 to 40, 39 and 11 of the
176 events, and none at 80. Retiring one, two, four or any number of
clusters a cycle did not change the least size. The entries wait on the
queues: single cells leave two a cycle at the deposit pops while the labeler
needs up to 16 new entries a row, and the union engine lags the labeler by
up to 51 rows.

The handover row counts the present schedule, in which the next event's
entries wait in the queues for up to 74 cycles until the table passes at the
last release. Nothing of the next event is reclaimed in that time, and E7
then needs 88 entries, exactly what it issues with no reuse at all. Any
reuse therefore also needs a table that passes to the next event without
that hold, such as one table per event buffer.

What it means for the block
---------------------------

r22b held 97,350 cells at global route against the ceiling of 100,000. The
flow's synthesis steps, run on ``dtc_union`` alone with ``LABEL_ENTRIES`` set
to 48 and to 88 (a one-off copy of ``flow/synth.tcl`` with the top and the
parameter changed), gave 18,236 and 33,712 cells, about 390 an entry. Every
table found here is over 48 entries: 88 entries without reuse add about
15,500 cells before resolve and the queues grow with them (the deposit bound
of one event rises from 88 to 108), and the reuse schemes add a free list,
idle and ready tests over every entry and retirement lanes to a table of 53
to 88 entries. So
no exact table fits the present architecture within the cell ceiling, and
the mend needs a different union architecture or cells won elsewhere.

Not checked
-----------

Every least size is a search result and so a lower bound: an event that
mixes other shapes may need more. Only a cap of 48 was studied, one event at
a time, with the handover as a late start of the pops. The latencies are
assumptions, not an RTL schedule (elide and finish need 50 entries if a free
is usable two rows later). The queue bounds of the plan were not redone for
any variant, and no area or timing was estimated beyond the count above.
