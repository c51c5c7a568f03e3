r4: r3 repeated with the fixed stitch
=====================================

Commit b549b8e, ``make BUILD_DIR=build/r4 detail-place`` from a clean build
folder with six threads. The RTL and every stage are those of r3 except the
scan stitch, which now renames the ``scan_out`` tie net that it keeps.

Every figure repeats r3's to the digit, which shows the flow is repeatable at a
fixed thread count: WNS -3.5 ps and TNS -0.012 ns after detailed placement,
merge loop +71.7 ps, fold +9.3 ps, labeler row loop +230.2 ps, 83,741 cells
with 59 SLVT (0.1%), 52.6% utilization. ``make check-floorplan`` passes its 23
checks, and the scan shift of the placed netlist passes on all eight chains::

    chain 0 length 1177 inverting 1: pass, walking one out at cycle 1177
    chain 7 length 1178 inverting 0: pass, walking one out at cycle 1199
    1226 shift cycles at 10 ns in 97 s
    SCAN CHECK PASS

The clock tree and global route were not repeated on r4.
