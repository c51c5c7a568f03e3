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
==== ========= ================== ========== ========== ====== ======== ===== ============ ===============================

Area is the placed design area (cells, taps and SRAMs). Hold is the worst
hold slack over SS and FF after repair, with placement-estimated wires.
DRC needs the detailed route, which no run has reached yet.
