r2: placement into region fences
================================

Commit e68cedc, ``LABEL_ENTRIES`` = 48, ``make BUILD_DIR=build/r2
detail-place`` with six threads. The floorplan sized a fence for each group of
units from its synthesized area at 70% density (west 1,261 um2, channel
6,992 um2, table 2,172 um2, east 859 um2).

Synthesis gave 82,962 cells and 10,741 um2. The die is 226.26 x 113.13 um and
the core 221.94 x 108.81 um at 52.0% utilization.

The global placer stops with GPL-0301 on exclusive fences, because it counts
every fixed cell of the core against each fence. The flow therefore placed the
block without fences and then spread each fence's cells evenly over its box,
in the order the placer gave them.

============================== ============ ============
Point                          WNS (ps)     TNS (ns)
============================== ============ ============
Global placement               -284         -347
After repair                   +2.1         0
After legalization             -181         -160
============================== ============ ============

Repair met the clock on the placer's positions, and legalization into the
fences lost 183 ps. The worst path after legalization ran from the labeler's
pair outputs into the merge queue's compaction, with gates of 60 to 100 ps
each where the wires had grown::

    u_labeler.pair_valid_q[9]_reg/QN  ->  u_merge_queue.entry_q[0][418]_reg/D
    -181.3   slack (VIOLATED)

The picture shows why. Spreading by rank in x and y separately broke up the
placer's clusters, the legalizer then packed cells solid into the fences'
corners, and the fences left the space beside SRAM column B and around the
table empty.

.. image:: images/r2_placement.png
   :width: 600

Fix in r3: the regions still size the floorplan and order the SRAM columns,
but the placer is left free, and timing is repaired once more after
legalization.
