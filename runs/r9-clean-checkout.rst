r9 and r10: first `make signoff` from a clean checkout
======================================================

r9 is commit 5141aca, cloned into an empty folder with ``build/`` linked to
an empty folder under /var/cache, and built by one ``make signoff`` with
eight threads. It has the changes of the trials r9a and r9b (wire model,
margins at global route, synthesis buffers removed, chain heads, clock gate
clones and leaf sizes) and the synthesis that keeps register arrays one word
wide. The pending list named only the planned size, since the run was to
meet the rest.

Stage times: synthesis 304 s, placement 104 s, repair 139 s, clock tree
545 s, global route 609 s, detailed route 2,434 s (0 violations after 10
passes), extraction 54 s, ECO 135 s, views 166 s, sign-off 17 minutes.

Flow
----

=================================== ================ ==================
Figure                              r9               r7/r8
=================================== ================ ==================
Cells synthesized                   83,110           82,958
Clock gates after cloning           347 + 113        357
Setup after the tree's repair       -66.3 ps         -6.1 ps
Setup at global route, repaired     +15.1 ps         -3.5 ps
Hold at global route, repaired      +9.9 ps          +5.0 ps
Global-route overflow               0                0
Setup, routed, extracted            +17.1 ps         -54.8 ps
Hold, routed, extracted             -6.0 ps          -32.9 ps
Slew pins over 320 ps, extracted    16               236
=================================== ================ ==================

After the tree, the worst paths were clock gate enables
(``u_union.g14938/ENA`` at -62.7 ps after repair): keeping the arrays one
word wide gave the union engine a clock gate per word, and each gate is
clocked about 200 ps before the registers that launch its enable. Repair at
global route closed them. On the extracted wires setup came out 2 ps better
than at global route, where r7 had lost 51 ps. The ECO of this commit swapped
4 slew drivers to SLVT and repaired no hold.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed, 3 failed::

    FAIL  slack        30 of 36 items passed
    FAIL  clocks       8 of 10 items passed
    FAIL  record       14 of 17 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed

=========== ===================================================================
Check       Result
=========== ===================================================================
slack       setup +17.1 ps (SS); hold -5.9 ps SS, -2.6 ps TT, -3.0 ps FF, from
            ``scan_in[1]`` into ``u_labeler.carried_q[238]_reg/SI`` (2
            endpoints at SS)
clocks      62.0 ps at TT on ``reset_n_q_reg/CLK`` (limit 60), one pin
record      cell area 12,892 um2, power 27.7 mW and wire length 724,170 um
            differ by more than 2% from r8's record
rtl         pass: 9,865 of 9,881 points proved, 16 on random runs
electrical  pass
=========== ===================================================================

Power is 27.7 mW at TT (15.1 mW in the SRAMs, an estimate), the drop 1.24%,
the register clock arrival at SS 347 ps, and 85,626 placed cells.

Diagnosis and fix
-----------------

The hold miss is the chain head again: ``scan_in[1]`` reaches its first flop
through one port buffer, and that flop's clock came 44 ps after the budget's
reference register. Global route read +9.9 ps against the margin of 10, and
the extraction lost 15.8 ps, as much as the largest hold gap measured on
r9b (16.4 ps). The hold margin at global route becomes 20 ps (commit
77d0652). On r9's routed database the hold swap of commit 8faa19d slowed the
port buffer and one more cell and left -0.7 ps, with no cell left on the
path to slow.

``reset_n_q_reg`` sits alone near ``rst_n`` at the south edge and hangs on a
trunk net (``clknet_4_8_0_clk_regs``) 78 um from its buffer: 33 ps of slew at
the buffer, 62 ps at the pin (TT), 70 ps at SS. The ECO now swaps the driver
of every register clock pin over 64 ps at SS to SLVT. On r9's routed
database that took the pin to 66.0 ps at SS, which is about 58 ps at TT.

r10 (commit 8faa19d, the hold swap alone) started the same way and was
stopped in detailed route once r9's sign-off showed the clock slew miss,
since its result up to the ECO would have been r9's.
