Interface of the displaced-track clustering engine
==================================================

``dtc_engine`` takes the track stream of one phi sector, one 96-bit word per
cycle, and sends one 64-bit trigger word per event on the opposite edge. A word
is either a track or a configuration packet. Every track that passes the cuts
and lies far enough from the beam line is binned at its estimated production
point in a grid of 256 phi rows by 32 radius bins. The engine finds the
8-connected clusters of occupied cells, drops those that are too small or that
sit behind prompt activity, and reports how many are left and what the largest
one looks like. The trigger word leaves a fixed number of cycles after the
event ended, whatever the event held.

Everything here is seen at the ports. Cycle numbers count rising edges of
``clk``.

Ports
-----

========== ===== ====== ===== =====================================================
Port       Dir   Width  Edge  Meaning
========== ===== ====== ===== =====================================================
clk        in    1      south The only clock, 850 MHz (1.176 ns)
rst_n      in    1      south Synchronous reset, active low
trk_valid  in    1      west  ``trk_data`` holds a word
trk_eoe    in    1      west  End of event; may be high with ``trk_valid`` low
trk_data   in    96     west  Track word or configuration packet
trig_valid out   1      east  High for one cycle with each trigger word
trig_data  out   64     east  Trigger word; holds its value between words
scan_en    in    1      south Scan shift enable; must be low in functional mode
scan_in    in    8      south Scan chain inputs
scan_out   out   8      south Scan chain outputs
========== ===== ====== ===== =====================================================

All inputs are sampled at the rising edge of ``clk``. All outputs are driven
from flip-flops. There is no back-pressure. A word that the engine cannot take
is dropped, and the table of errors below gives the outcome in each case.

Reset and the memory clear
--------------------------

``rst_n`` is registered at the pin like every other input, so it acts one
cycle after it is sampled. Let edge t be the first edge that samples ``rst_n``
low. Edge t+1 puts the engine in reset. It discards every event in progress
and every trigger word not yet loaded into the output flip-flops, clears
``trig_valid`` and ``trig_data`` (so both read zero when sampled at edge t+2
and later), clears the prompt histograms and the label table, and returns the
configuration registers to their defaults. No word is taken at an edge that
samples ``rst_n`` low.

Let edge R be the first edge that samples ``rst_n`` high after a reset. The
engine then writes zeros into every word of its four grid memories, which takes
128 cycles. No word is taken at edges R to R+129, whatever ``trk_valid`` and
``trk_eoe`` say. The first word that can be taken is the one sampled at edge
R+130. A reset asserted during the clear starts it again from the beginning.

There is one clock and one reset, so there is no partial reset of the block.

Input words
-----------

A word is present when ``trk_valid`` is high. Bits [95:94] give its type.

======= ==================================================================
Type    Meaning
======= ==================================================================
2'b00   Track
2'b01   Configuration packet
2'b10   Reserved, the word is ignored
2'b11   Reserved, the word is ignored
======= ==================================================================

Track word
~~~~~~~~~~

======== ======= =========== ==================================================
Bits     Field   Format      Meaning
======== ======= =========== ==================================================
[15:0]   curv    signed      Curvature, track-finder units
[31:16]  phi     unsigned    Azimuth across the sector, 0 to 65535
[47:32]  d0      signed      Transverse impact parameter
[51:48]  quality unsigned    Track-finder quality, higher is better
[93:52]  --      --          Ignored
[95:94]  type    2'b00
======== ======= =========== ==================================================

Configuration packet
~~~~~~~~~~~~~~~~~~~~

======== ======= ==================================================
Bits     Field   Meaning
======== ======= ==================================================
[15:0]   value   Register value, right-aligned
[23:16]  address Register address
[31:24]  tag     Configuration tag
[93:32]  --      Ignored
[95:94]  type    2'b01
======== ======= ==================================================

Events and the end-of-event rule
--------------------------------

An event is the sequence of words taken after the previous accepted
end-of-event, up to and including the next accepted end-of-event. The
end-of-event is marked by ``trk_eoe`` high. It may come with a word
(``trk_valid`` high), which then belongs to the event it ends, or alone
(``trk_valid`` low).

Events arrive one per 382-cycle period, and an event's end may fall anywhere
in its period. Each accepted end-of-event books the labeler for 257 cycles,
one per grid row and a flush row. The block can start that booking up to two
cycles late, so ends can follow each other closely. Counted in the edges that
sample the pins, and only from the end of the memory clear:

* An end-of-event sampled at edge E is accepted if it is the first one, or if
  it comes at least 255 + L edges after the last accepted one, where L is the
  lag of that one. The first accepted end has lag 0. An accepted end that
  comes g edges after the last one has lag max(0, L + 257 - g), which is 0, 1
  or 2. An end-of-event that is not accepted is early. It does not end the
  event. Its word, if any, is taken into the current event as usual, and the
  event's trigger word carries the early end-of-event flag.
* A word sampled less than 382 edges after the accepted end-of-event before
  last is ignored, end-of-event and configuration packet included, because
  that event's buffer may still be in use.

Put another way, the n-th accepted end-of-event after any accepted one comes
at least 257n - 2 edges after it, so two ends can be as close as 255 edges.
A sender that puts each event's words, configuration packets included, in the
first 128 cycles of its own 382-cycle period meets both rules for any number
of tracks. For example, an event of 128 tracks from cycle 0 ends at cycle 127,
a one-track event that starts the next period ends at cycle 382, 255 cycles
later, and the next event's words from cycle 764 are 637 edges after the end
at 127. All three are accepted and give their own trigger words.

An event takes at most 128 tracks. Every track word taken counts towards the
cap, including tracks that then fail a cut or fall outside the grid. Track
words after the 128th are dropped, and the trigger word carries the track-cap
flag. Configuration packets do not count.

Configuration registers
-----------------------

Packets write a shadow register set. At each accepted end-of-event the shadow
set is copied to the active set, and the event that starts after it uses the
new values throughout. A packet in the same word as an accepted end-of-event
is written to the shadow set before the copy, so it takes effect for the next
event. A packet in any later word waits for the following end-of-event. The
event that the copy ends keeps the set it started with, for every track and for
its resolve.

=========  ================ ===== ======== ====================================
Address    Register         Width Default  Meaning
=========  ================ ===== ======== ====================================
0x00       QUALITY_MIN      4     1        Tracks with lower quality are dropped
0x01       D0_CUT           16    256      Unsigned. Prompt below, displaced at or above
0x02       RADIUS_GAIN      16    2048     Signed radius scale
0x03       RADIUS_OFFSET    8     0        Signed radius offset
0x04       PHI_SHIFT        4     12       Right shift of the phi correction
0x05       TRACK_THRESHOLD  8     3        Least track count of a cluster
0x06       VETO_THRESHOLD   4     4        Prompt count that vetoes, 0 disables
=========  ================ ===== ======== ====================================

A register takes the low bits of the packet's value. Every packet to a known
address also writes its tag into the shadow tag, which starts at 0. A packet
to any other address changes no register and no tag, and sets the shadow set's
configuration-error bit. The tag and the error bit are copied with the set.
The trigger word of each event carries the tag and the error bit of the set
that the event used, which acknowledges the packets. The error bit of the
shadow set is cleared by the copy.

Track processing
----------------

The arithmetic is two's complement and exact. Every division by a power of
two below rounds towards minus infinity (an arithmetic right shift).

1. A track with ``quality < QUALITY_MIN`` is dropped.
2. ``abs_d0 = |d0|`` (so -32768 gives 32768).
3. If ``abs_d0 < D0_CUT`` the track is prompt. It adds one to bin
   ``phi >> 11`` of the event's prompt histogram. Histogram counts saturate
   at 15.
4. Otherwise the track is displaced, and its production point is estimated:

   * ``radius = ((abs_d0 * RADIUS_GAIN) >> 16) - RADIUS_OFFSET``, with
     RADIUS_GAIN and RADIUS_OFFSET signed.
   * ``phi_estimate = phi + ((curv * d0) >> PHI_SHIFT)``.

5. A displaced track is out of the grid, and dropped, unless
   ``0 <= radius <= 31`` and ``0 <= phi_estimate <= 65535``. Otherwise it adds
   one to the count of cell (row ``phi_estimate >> 8``, radius bin
   ``radius``). Cell counts saturate at 3.

Rows 0 and 255 are the two edges of the sector and are not adjacent.

Clustering
----------

Cells with a non-zero count are occupied. The grid is scanned one row at a
time from row 0 to row 255. Two occupied cells are connected if they are
neighbours in a row or in two consecutive rows, diagonals included. Within the
pair of the previous and the current row, a blob is a maximal range of radius
bins in which either row has an occupied cell. A run is a maximal range of
occupied cells in one row.

Labels are numbers from 0 to LABEL_ENTRIES-1 (48 in this block), issued in
raster order: row by row, and within a row from radius 0 upwards. For each blob
that has cells in the current row:

* If the blob has runs in the previous row, the blob takes the label of the
  leftmost of them, and each current run of the blob gets that label.
* Otherwise it gets the next label. When all labels are issued, it gets the
  null label instead and the event's label-overflow flag is set.
* For each other distinct label among the blob's previous-row runs, the pair
  (blob label, other label) is merged. Nothing is merged with the null label.
* The cells of the current row add their counts to the blob's label, unless
  the label is null. A blob whose leftmost previous run is null is null, and
  its current cells are dropped. Its other previous runs keep what they
  carried.

A label that loses a merge is never issued again in the event, so the label
table caps labels, not clusters. A pattern with many merges can reach the cap
with fewer clusters than entries.

A cluster is a set of labels joined by merges. Its track count is the sum of
the counts of its cells, its radius sum is the sum over its cells of count
times radius bin, and its start row is the row in which its smallest label was
issued. Its label is its smallest label.

Resolve
-------

A cluster is accepted when its label is below the number of labels issued, its
track count is not zero and at least TRACK_THRESHOLD, and it is not vetoed. It
is vetoed when VETO_THRESHOLD is not zero and the event's prompt histogram
holds at least VETO_THRESHOLD in bin ``start_row >> 3``. The leading cluster
is the accepted cluster with the most tracks, and of those the one with the
lowest label. Its mean radius bin is ``radius_sum / track_count``, truncated.
With no accepted cluster the leading fields are zero.

Trigger word
------------

======== =========================== ==========================================
Bits     Field                       Meaning
======== =========================== ==========================================
[6:0]    accepted                    Number of accepted clusters, 0 when config_error is set
[14:7]   lead_tracks                 Track count of the leading cluster, 0 when config_error is set
[19:15]  lead_radius                 Mean radius bin of the leading cluster, 0 when config_error is set
[27:20]  lead_row                    Start row of the leading cluster, 0 when config_error is set
[35:28]  tag                         Configuration tag used by the event
[43:36]  tracks                      Track words taken, at most 128
[50:44]  labels                      Labels issued
[51]     label_overflow              A blob got the null label
[52]     track_cap                   A track word was dropped at the cap
[53]     early_eoe                   An early end-of-event came in the event
[54]     drain_error                 Merges or deposits were still queued at resolve
[55]     config_error                The event's set had a packet to an unknown address
[63:56]  event_number                Trigger words sent since reset, modulo 256
======== =========================== ==========================================

An event whose configuration set carries the configuration-error bit accepts no
cluster, whatever its grid holds: its word has ``accepted``, ``lead_tracks``,
``lead_radius`` and ``lead_row`` zero. Every other field is as for any event,
``config_error`` included. A set that took a packet to an unknown address may
not be the set that run control meant to load, so no trigger fires on it.

``trig_valid`` is high for exactly one cycle per accepted end-of-event. If the
end-of-event was sampled at edge E, ``trig_valid`` and the word are sampled at
edge E+350, for every event. A reset sampled at any edge from E+1 to E+348
discards the word. A word that a reset sampled at E+349 lets out carries the
count from before the reset. The first word after a reset has event number 0.
``trig_data`` keeps the last word until the next one, and is zero after reset.
Two accepted end-of-events are at least 255 cycles apart, so trigger words
never overlap.

Errors
------

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
Word during reset or the memory clear           Ignored, end-of-event included
More than 128 track words in an event           Later tracks dropped, track_cap set
End-of-event under 255 + L after the last       Not a boundary, early_eoe set
Word under 382 after the end before last        Ignored, end-of-event included
More labels needed than LABEL_ENTRIES           Blob gets the null label, label_overflow set
Packet to an unknown address                    No register changes, config_error set, and the event that uses the set accepts no cluster
Reserved word type                              Word ignored, its end-of-event still counts
Track out of the grid                           Dropped, still counts towards the cap
Queue still busy at resolve                     Word sent on time, drain_error set. A guard: no event within these rules reaches it at the block's LABEL_ENTRIES
Queue full when a merge or deposit is pushed    Entry dropped, drain_error set. A guard: no event within these rules reaches it at the block's LABEL_ENTRIES
Reset in mid-event                              Event discarded, no trigger word
=============================================== ===============================================

Requests that meet
------------------

========================================================= ===========================================
Case                                                      Outcome
========================================================= ===========================================
Two tracks on one cell in consecutive cycles               Both counted, saturating at 3
Two tracks on one row, other cells, in the write window     Both counted
Tracks of two events on one cell, either side of the end   Each counted in its own event
A packet in the word of an accepted end-of-event           Used from the next event on
A packet in the word after an accepted end-of-event        Used from the event after next
Two packets to one address before an end-of-event          The later one wins, with its tag
A merge and a deposit on one cluster in one cycle          Both take effect, the order is free
A merge pair repeating an earlier merge                    No change, costs a queue cycle
========================================================= ===========================================

The order in which queued merges and deposits are applied is free, because a
merge keeps the smaller root and sums are added into roots. No order changes a
trigger word.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out`` at
up to 100 MHz. In functional mode ``scan_en`` must stay low, and ``scan_out``
shows the last flip-flop of each chain, which has no meaning there. The chains
are stitched in the layout, so the RTL drives ``scan_out`` low.
A reset must follow scan shift before functional use.
