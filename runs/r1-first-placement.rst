r1: first placement of the full RTL
===================================

The first complete RTL, before commit e68cedc, with ``LABEL_ENTRIES`` = 64,
was taken through the flow to detailed placement with region fences. It
decided the second version of the labeler, the union engine's deposit path and
the registered reset.

Synthesis gave 87,545 cells and 10,897 um2 of cells, with 8,835 flip-flops in
eight chains. The die was 228.42 x 114.21 um at 51.8% utilization.

========================================= ============ ============
Point                                     WNS (ps)     TNS (ns)
========================================= ============ ============
Global placement, before repair           -616         -634
After repair                              -50          -19.8
After detailed placement into the fences  -765         -622
========================================= ============ ============

The worst paths after global placement fell into three groups, from a report
of the 400 worst endpoints::

    198 rst_n -> u_labeler
    136 u_deposit_queue -> u_union
     34 rst_n -> u_union
     32 u_labeler -> u_labeler
    -588.9 u_labeler.input_data_q[12]_reg/QN -> u_labeler.plan_rank_q[1][31]_reg/D

The labeler's planning stage ran 38 gate levels (1.65 ns at SS) from the row
data to the new-blob ranks, because blob numbering and ranks were serial
counts. Its carry loop, a segmented carry-save prefix and suffix tree over 16
slots, was eleven full adders deep. The union engine's deposit path looked up
the root, then the root's sums, then added, in one cycle. And ``rst_n``, with
its 470 ps input delay, went straight into the D logic of thousands of flops.

Fixes in the next RTL: two planning stages with prefix-tree counts, a carry
loop of one one-hot select and one carry-save adder with the other carried
totals deposited per blob after the loop, deposits looked up and added in two
cycles with a redirect to the fold's winner, and ``rst_n`` registered at the
pin. ``LABEL_ENTRIES`` went to 48, which comes nearest the planned size.
Clock tree, hold and routing were not run.
