Runs
====

Each run that decided something, with its record. Timing is at SS with 5%
derates and the locked uncertainty, in the functional mode.

==== ========= ================== ========== ========== ====== ======== ===== ============ ===============================
Run  Commit    Stage reached      WNS (ps)   TNS (ns)   Hold   Overflow DRC   Area (um2)   Record
==== ========= ================== ========== ========== ====== ======== ===== ============ ===============================
r1   before    detailed placement -765       -622       --     --       --    11,944       `r1 <r1-first-placement.rst>`_
     e68cedc
r2   e68cedc   detailed placement -181       -160       --     --       --    12,868       `r2 <r2-fenced-placement.rst>`_
r3   a34a71a   detailed placement -3.5       -0.012     --     --       --    12,796       `r3 <r3-free-placement.rst>`_
r3   a34a71a   clock tree         -3.7       -0.009     -0.1   --       --    13,893       `r3 <r3-free-placement.rst>`_
r3   a34a71a   global route       -192.4     -8.5       -20.9  0        --    13,893       `r3 <r3-free-placement.rst>`_
r4   b549b8e   detailed placement -3.5       -0.012     --     --       --    12,796       `r4 <r4-repeat.rst>`_
r5   d9e454d   detailed placement -4.8       -0.006     --     --       --    12,800       `r5 <r5-first-route.rst>`_
r5   d9e454d   clock tree         -1.2       -0.001     -5.5   --       --    13,536       `r5 <r5-first-route.rst>`_
r5   d9e454d   global route       +0.8       0          +4.8   0        --    13,549       `r5 <r5-first-route.rst>`_
r5   2a3f4d7   detailed route     stopped    --         --     --       --    --           `r5 <r5-first-route.rst>`_
r6   12377b4   clock tree         -6.1       -0.010     +0.2   --       --    13,515       `r6 <r6-first-clean-route.rst>`_
r6   12377b4   global route       -3.5       0          +5.0   0        --    13,535       `r6 <r6-first-clean-route.rst>`_
r6   12377b4   detailed route     -54.8      --         --     --       0     --           `r6 <r6-first-clean-route.rst>`_
r7   db96515   detailed route     -54.8      -0.777     -32.9  0        0     13,535       `r7 <r7-first-signoff.rst>`_
r7   see r7    Vt-swap ECO, GDS   +1.4       0          -32.9  --       fail  13,535       `r7 <r7-first-signoff.rst>`_
r8   cab3cbb   Vt-swap ECO, GDS   +1.4       0          -32.9  --       --    13,535       `r8 <r8-patches-kept.rst>`_
r8   cab3cbb   whole sign-off     +1.4       0          -20.8  --       pass  13,535       `r8 <r8-patches-kept.rst>`_
r9a  see r9a   global route       -0.4       0          +5.1   0        --    13,910       `r9a <r9-trials.rst>`_
r9b  see r9a   global route       +15.1      0          +10.0  0        --    14,051       `r9b <r9-trials.rst>`_
r9b  see r9a   Vt-swap ECO        +9.4       0          +0.9   --       0     14,051       `r9b <r9-trials.rst>`_
r9   5141aca   global route       +15.1      0          +9.9   0        --    14,109       `r9 <r9-clean-checkout.rst>`_
r9   5141aca   whole sign-off     +17.1      0          -5.9   --       pass  14,109       `r9 <r9-clean-checkout.rst>`_
r10  8faa19d   detailed route     stopped    --         --     --       --    --           `r10 <r9-clean-checkout.rst>`_
r11  6d3c02f   global route       +13.8      0          +17.7  0        --    14,298       `r11 <r11-closing.rst>`_
r11  6d3c02f   whole sign-off     +8.9       0          +6.8   --       pass  14,298       `r11 <r11-closing.rst>`_
r12  9a46c77   global route       +8.7       0          +19.3  0        --    14,301       `r12 <r12-release.rst>`_
r12  9a46c77   whole sign-off     +16.3      0          +10.4  --       pass  14,301       `r12 <r12-release.rst>`_
r12a see r12a  global route       +15.8      0          +18.4  0        --    14,295       `r12a <r12a-trial.rst>`_
r12a see r12a  detailed route     +13.1      --         -3.5   --       0     --           `r12a <r12a-trial.rst>`_
r13a 9b18cab   global route       +4.9       0          +19.0  0        --    14,009       `r13a <r13-clock-attempts.rst>`_
r13  9b18cab   whole sign-off     +18.9      0          +8.4   --       fail  12,791       `r13 <r13-clock-attempts.rst>`_
r13b see r13b  global route       +0.7       0          +19.2  0        --    13,986       `r13b <r13-clock-attempts.rst>`_
r13c 9ff3e5c   global route       +13.2      0          +18.8  0        --    14,029       `r13c <r13-clock-attempts.rst>`_
r14  2e4f716   global route       -6.3       -0.022     +18.7  0        --    14,067       `r14 <r13-clock-attempts.rst>`_
r14  2e4f716   whole sign-off     +12.4      0          +4.7   --       fail  12,849       `r14 <r13-clock-attempts.rst>`_
r14s c26bf0e   global route       -7.1       -0.023     +18.7  0        --    14,108       `r14s <r14-slew-trace.rst>`_
r14h f52da0f   global route       +13.8      0          +19.1  0        --    14,011       `r14h <r14h-hold-buffers.rst>`_
r14e 883cfdc   ECO, cells added   +12.4      0          +9.7   --       50    --           `r14e <r14e-eco-cells.rst>`_
r15  3179612   whole sign-off     +16.3      0          +10.4  --       pass  14,301       `r15 <r15-release-1.0-rebuild.rst>`_
r16  883cfdc   global route       +13.5      0          +19.1  0        --    14,029       `r16 <r16-release-1.1.rst>`_
r16  883cfdc   whole sign-off     +22.2      0          +9.5   --       pass  12,811       `r16 <r16-release-1.1.rst>`_
r18  0a5cf94   global route       +14.3      0          +19.2  0        --    14,143       `r18 <r18-release-1.2.rst>`_
r18  0a5cf94   whole sign-off     +19.9      0          +8.1   --       pass  12,925       `r18 <r18-release-1.2.rst>`_
r18e a345161   metal ECO sign-off +20.0      0          +8.1   0        pass  12,925       `r18e <r18e-eco-rehearsal.rst>`_
r19  2218052   global route       -5.1       -0.023     +19.3  0        --    14,153       `r19 <r19-shift-timing.rst>`_
r19  2218052   whole sign-off     +13.5      0          +3.8   --       pass  12,935       `r19 <r19-shift-timing.rst>`_
r20a 7038d7a   detailed placement -143.5     -20.1      --     --       --    15,963       `r20 <r20-close-events-trial.rst>`_
r20  8bb566e   detailed placement -1.5       -0.006     --     --       --    15,975       `r20 <r20-close-events-trial.rst>`_
r20  8bb566e   clock tree         -9.5       -0.010     +5.0   --       --    16,332       `r20 <r20-close-events-trial.rst>`_
r20  8bb566e   global route       -8.8       -35.0      -22.7  0        --    16,497       `r20 <r20-close-events-trial.rst>`_
r21  638ae0d   global route       -5.1       -0.024     +12.0  0        --    13,975       `r21 <r21-hold-margins.rst>`_
r22  f4aaaa3   detailed placement 0.0        0          --     --       --    15,650       `r22 <r22-events-trial.rst>`_
r22  f4aaaa3   clock tree         -0.1       -0.0001    +4.9   --       --    15,969       `r22 <r22-events-trial.rst>`_
r22  f4aaaa3   global route       stopped    --         --     167      --    --           `r22 <r22-events-trial.rst>`_
r22b a7ba3a8   detailed placement -4.4       -0.015     --     --       --    15,624       `r22 <r22-events-trial.rst>`_
r22b a7ba3a8   clock tree         -6.2       -0.032     +5.0   --       --    15,922       `r22 <r22-events-trial.rst>`_
r22b a7ba3a8   global route       +13.6      0          +10.1  0        --    16,141       `r22 <r22-events-trial.rst>`_
r22b a7ba3a8   detailed route     stopped    --         --     --       1     --           `r22 <r22-events-trial.rst>`_
r22c see r22c  detailed route     stopped    --         --     --       1     --           `r22c <r22c-route-closure.rst>`_
r24  94ddac5   detailed placement -4.5       -0.033     --     --       --    15,653       `r24 <r24-pin-gaps.rst>`_
r24  94ddac5   clock tree         -8.0       -0.017     +5.0   --       --    15,973       `r24 <r24-pin-gaps.rst>`_
r24  94ddac5   global route       -541.8     -55.2      -179.3 0        --    16,233       `r24 <r24-pin-gaps.rst>`_
r25  4f84c72   detailed placement -2.7       -0.011     --     --       --    15,685       `r25 <r25-release-1.3.rst>`_
r25  4f84c72   clock tree         -9.9       -0.074     +4.8   --       --    16,004       `r25 <r25-release-1.3.rst>`_
r25  4f84c72   global route       -0.4       -0.0004    +12.0  0        --    16,263       `r25 <r25-release-1.3.rst>`_
r25  4f84c72   detailed route     --         --         --     --       0     --           `r25 <r25-release-1.3.rst>`_
r25  83ea8ac   whole sign-off     +12.0      0          +5.7   --       pass  15,050       `r25 <r25-release-1.3.rst>`_
==== ========= ================== ========== ========== ====== ======== ===== ============ ===============================

Area is the placed design area (cells, taps and SRAMs). Hold is the worst
hold slack over SS and FF after repair, with placement-estimated wires up to
the clock tree and global-route wires at global route.

r5's detailed route stopped on SRAM pins that lay between tracks (DRT-0255).
r6's detailed route had no violation; its slack is with extracted wires, and
its ECO stage stopped (RSZ-0074). r7 repeated r6 to the digit and ran the
first whole sign-off on its GDS. r8 kept the router's patches, which r7's
ECO had dropped, and passed routing, DRC and LVS; its sign-off row gives the
sign-off's own slack over all corners and both modes, and DRC is the kit's
deck.

The project's own checks were each run once on a bad input: `own checks
<own-checks.rst>`_.

r9a and r9b were trials from r7's floorplan database, stage by stage, to
judge the wire model, the buffer trees and the clock gate clones at global
route; r9b was also routed. r9 and r11 are each one ``make signoff`` from a
clean checkout on an empty build folder. r10 was stopped in detailed route
when r9's sign-off showed what it would miss. r11's sign-off failed only
the clock slew of one register pin (60.5 ps at TT). r12, another
``make signoff`` from a clean checkout, gave that register a leaf and is the
closing and release run: ``SIGNOFF PASS``. r12a was a trial of the clock
tree from r12's placement, routed and extracted but given no ECO. r13a, r13b
and r13c were the three attempts at the clock spread for release 1.1, each
from r12's placement through global route; r13 is r13a's flow as one
``make signoff`` from a clean checkout, which failed the slew of 12 clock
gate test enables. The area of r13 is the sign-off's cell area, the others
the design area at global route. r14 is r13c's flow with a fanout limit
at global route, one ``make signoff`` resumed at 2e4f716 from the clock
tree stage of a clean build, which failed the slew of 11 data pins.
r14s, r14h and r14e were trials on r14's databases: global route's slew
passes, the gates cloned before the scan stitch (through global route),
and the ECO stage that adds cells, whose detailed route kept 50 violations
(the DRC column). r15 rebuilt release 1.0 from main with
``FLOW_RELEASE=1.0`` and matched r12. r16 is one ``make signoff
FLOW_RELEASE=1.1`` from a clean checkout on an empty build folder and is
release 1.1; its sign-off row is the ``--release`` run on its build, and
its area the sign-off's cell area.
r18 is one ``make signoff`` from a clean checkout on an empty build folder,
with the spare islands, and is release 1.2; its sign-off row is the
``--release`` run on its build. r18e is the metal-only ECO of
``eco/config_error`` on r18's final database and its own sign-off.
r19 is one ``make signoff`` of main after 1.2 (the configuration-error
gate, and the shift SDC that times every scan link), a trial and not a
release; its sign-off failed only ``rebuilt`` and ``record``, by design.
r20a and r20 took branch ``events-255`` (two events in flight) from an empty
build folder to detailed placement and into global route, where r20 was
stopped before its hold repair (its hold figure is from before that repair).
r21 is main's flow with hold margins by endpoint at global route, from an
empty build folder through global route. r22 took main with the close
end-of-events (f4aaaa3) from an empty build folder into global route, which
stopped on its overflow; r22b is the same netlist on the full-height
floorplan, from one ``make signoff`` of a clean checkout.
r22c is r22b's global route with the detailed route capped at 24 passes
(commits 14f7c96 to f5e3536); its one violation was not repaired, so it
stopped before sign-off. r23 is a study on the model alone, with no layout: how large a label table
must be to stay exact within the cluster cap when it reuses entries.
r24 is one ``make signoff`` of main with partial blockages over the SRAM pin
gaps during global placement, from an empty build folder; its global route
ended far from timing and it was stopped in detailed route.
r25 is one ``make signoff`` of 4f84c72 from an empty build folder, resumed at
the cell ECO at 83ea8ac once that stage gave each load of the shared tie
cell a tie of its own, and is release 1.3. Its sign-off row is the
``--release`` run on its build, and its area the sign-off's cell area.
