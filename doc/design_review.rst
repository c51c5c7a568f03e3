Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the plan
added cases S1 to S5. Every finding below is fixed in the plan or kept as a
stated rule, except R6, which is open, and each has the test or run that
covers it. Bench runs are the
``+test=`` runs of ``tb/dtc_engine_tb.sv``, checked against the reference model.

==== ============================================== ========== ============================================================ ==========================================
No.  Failing case                                   Severity   Fix, or reason for none                                      Covered by
==== ============================================== ========== ============================================================ ==========================================
R1   64 isolated labels in the last 15 rows left    serious    A run queues a deposit only when it carries totals, and      Bench run ``deposits`` (worst deposit and
     70 to 86 deposits after the flush row, one                the union engine takes two deposits a cycle. The queues are  merge backlogs), latency and
     pop a cycle, so the word came late or flagged             sized from the derived bound                                 ``drain_error`` checked on every event
R2   A Y of five tracks showed 8, a ring 15 for 10  serious    A blob's total rides on its leftmost current run alone       Bench run ``shapes`` (Y, ring, comb)
R3   Last track of event N and first of N+1 one     serious    Copy at the end-of-event in stream order, and every          Bench run ``config``
     cycle apart used one set of constants                     extrapolation stage keeps its own copy
R4   Prompt counts of event N vetoed a cluster of   serious    Each histogram is cleared at its own event's release, and    Bench run ``veto``
     event N+2                                                 the input takes no word of event N+2 before then
R5   Fill bypass matched a cell across the event    serious    The bypass compares the buffer index                         Bench run ``bypass``
     boundary and wrote 3 into an empty cell
R6   125 tracks in 5 clusters needed 65 labels      serious,   Open. A label that loses a merge is not issued again in      Bench run ``overflow``, model tests
                                                    open       the event, so the entries cap labels, where the requirements ``test_events_within_the_cap_are_exact``
                                                               cap clusters. No exact table of 48 entries was found: one    (expected failures), run r23, and the
                                                               that reuses entries needs 80 or more, and 88 with the        bench's listed misses ``label_cap_combs``
                                                               present handover                                             and ``label_cap_line`` (expected to fail)
R7   From an all-ones start the first scan          serious    Reset clears the labeler's row registers and the queues      Bench run ``reset``, and the same run in
     deposited 255 tracks into entry 63                                                                                     four states (``make check-reset-x``)
R8   A segmented minimum over 32 positions does     serious    A blob takes the label of its leftmost previous run, whose   Loop-slack script: row loop +230 ps placed
     not fit the row loop (1,379 ps)                           one-hot select is formed a stage ahead                       (r3), +159 ps routed (r12)
R9   The fold, not the relink, was the longest      serious    The fold is a feed-forward stage one cycle after the relink  Loop-slack script: fold +9 ps placed (r3),
     path of the merge loop                                                                                                 +26 ps routed (r12); bench run
                                                                                                                            ``deposits`` (chained merges)
R10  The centre-east region held the table and the  serious    The queues sit in the channel beside the labeler, and each   Plan and runs r2, r3 (region areas)
     queues at 88%                                             region is sized from its synthesized cell area
R11  The table's flop count assumed binary sums     minor      Sums are binary in the table. Carry-save form is kept for    Runs r1 and r2 (first syntheses)
                                                               the labeler's carried totals only
R12  640 wires crossed SRAM column B                minor      With the queues beside the labeler only the pops cross       Global route r3: no overflow, M6 at 26%
S1   A deposit waited for the relink, which put a   serious    Deposits take the root held at the start of the cycle and    Bench run ``deposits``, loop-slack script
     decode and an add behind the merge loop                   add a cycle later, into the fold's winner if that root
                                                               lost in the lookup cycle. The fold adds into w directly
S2   After label overflow a blob took its label     serious    Dropped cells stay occupied under a null label. A blob whose Bench run ``overflow``
     from a dropped run                                        leftmost previous run is null is null
S3   Events arriving every 382 cycles can end 255   serious    Each end books the labeler for 257 cycles and may start its  Bench run ``errors`` (three events 255
     cycles apart                                              scan up to two cycles late. Each buffer keeps its own timer, apart, ten events, both rules' limits)
                                                               records and start rows, and the queues hold the next event's
                                                               entries until the table passes at the last release
S4   Fill read a word while it was being written    serious    Bypass on buffer and row with the whole updated row, and the Bench run ``bypass`` on the SRAM model
                                                               SRAM read is blocked on a collision                          that returns a wrong word on a collision
S5   With a threshold of 0, the 64 unused entries   serious    Resolve counts only entries below the labels issued with a   Bench run ``errors`` (threshold 0, empty
     counted as clusters                                       non-zero count                                               event)
==== ============================================== ========== ============================================================ ==========================================
