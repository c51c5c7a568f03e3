r18e: metal-only ECO rehearsal on release 1.2
=============================================

r18e makes the change of ``eco/config_error`` in metal alone, on r18's final
database, which is release 1.2's base. An event whose configuration set has
the error bit now sends a trigger word whose ``accepted``, ``lead_tracks``,
``lead_radius`` and ``lead_row`` are zero. The specification, model, RTL,
vectors and bench case of the change are ``eco/config_error/function.patch``,
applied to an export of the tree. Main's own RTL, model and vectors stay as
released.

It was run from main with r18's build as the base::

    make eco-rehearsal ECO=config_error BUILD_DIR=/var/cache/dtc_r18/dtc_engine

The first sign-off of that command was killed by the kernel for lack of
memory, because it ran beside the release sign-off of r18. The copy and the
sign-off were then run again on their own (``make eco-source eco-signoff``),
at commit d2949e0 and, with the second pending row, at a345161. The ECO's
database, GDS and views are those of the first command.

The patch
---------

Each bit of the output register loads through an ``OA211x2`` whose B input
is the synchronous reset, so holding B low on a load clears the bit. The
patch (``spares.eco``) takes the B pins of bits 0 to 27 off the reset nets
and puts them on two new nets, each driven by a spare ``AND2x2`` of the
reset and a spare ``NAND2x1`` of ``release_word`` and
``event_config_error``. The stage log lists every connection (37 in all)::

    patch: 3 spares used, 28 pins cut, 37 connections made
    changed nets: eco_config_clear_n eco_fields_reset_north eco_fields_reset_south event_config_error net9560 net9561 net9648 net9649 release_word spare_26_tie_0_net spare_26_tie_1_net spare_35_tie_0_net
    endpoints behind the changed nets: 28

==================== =========== ============================================= ===============
Spare                At (um)     Drives                                        Distance
==================== =========== ============================================= ===============
``spare_26_nand2_0`` 210.9, 56.3 ``eco_config_clear_n``, both AND2 gates       0.6 and 23.8 um
``spare_26_and2_0``  211.2, 56.6 ``eco_fields_reset_south``, B of bits 7 to 27 12.3 to 25.6 um
``spare_35_and2_0``  212.8, 78.2 ``eco_fields_reset_north``, B of bits 0 to 6  13.8 to 18.6 um
==================== =========== ============================================= ===============

Distances are Manhattan, between cell centres.

The register bits sit at the east edge (x 220 to 223 um) in two groups, y 43
to 54 um and y 82 to 86 um, so islands 26 and 35 are the nearest. Their
inputs come from the reset nets ``net9560`` and ``net9561`` (10 to 39 um
away), ``release_word`` (12 to 17 um) and ``event_config_error``, whose
driver in the configuration unit is 45 um west.

Twelve nets were routed again: the three new ones, the three tie nets that
lost spare inputs, the four reset nets that lost B pins, and the two sources
that gained a load. Their detailed wire grew from 206.7 um to 355.5 um, so
the patch added 148.8 um of wire. ``event_config_error`` alone grew from 2.1
to 60.7 um.

Route
-----

Global route ran in its incremental mode with no overflow. Detailed route
needed one attempt of five passes::

    Number of violations = 73, 2, 1, 0
    route attempt 1: 0 violations after 5 iterations
    nets routed again: 12

In red the wires the ECO added, in blue those it removed, between y 38 and
92 um at the east edge:

.. image:: images/r18e_changed_area.png

Slack of the changed paths
--------------------------

The stage lists the 28 endpoints behind the pins that joined a net, and
``scripts/report_eco_paths.tcl`` times them in the base (r18's SPEF) and
after the ECO (its own extraction), functional mode, in ps:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Endpoint            Setup SS  Hold SS   Setup FF  Hold FF   Setup SS  Hold SS   Setup FF  Hold FF
                    base      base      base      base      ECO       ECO       ECO       ECO
=================== ========= ========= ========= ========= ========= ========= ========= =========
trig_data[0] D      503.7     74.8      751.0     30.0      473.0     74.8      737.0     30.0
trig_data[1] D      505.2     75.2      752.3     30.3      474.0     75.1      737.8     30.2
trig_data[2] D      501.9     86.2      749.2     39.1      471.6     86.3      735.6     39.1
trig_data[3] D      501.3     76.1      748.7     31.1      471.1     76.0      735.2     31.1
trig_data[4] D      499.6     85.9      746.9     38.9      470.3     86.0      734.3     39.0
trig_data[5] D      500.9     76.6      748.4     31.4      470.8     76.7      735.0     31.4
trig_data[6] D      500.6     87.7      747.8     39.8      470.6     88.0      734.5     39.9
trig_data[7] D      521.5     88.3      806.7     39.3      391.8     88.3      696.3     39.3
trig_data[8] D      451.5     87.4      739.3     38.8      391.3     87.4      696.3     38.8
trig_data[9] D      521.7     88.6      807.2     39.3      391.2     88.6      696.2     39.3
trig_data[10] D     457.5     67.3      739.9     26.8      405.8     67.3      707.5     26.8
trig_data[11] D     456.5     71.3      739.2     28.7      406.0     71.5      708.4     28.8
trig_data[12] D     451.4     89.6      739.2     38.7      391.0     89.5      696.1     38.7
trig_data[13] D     450.3     87.3      736.7     38.3      396.0     86.4      701.1     37.8
trig_data[14] D     450.8     89.1      737.3     39.5      395.6     89.3      700.5     39.6
trig_data[15] D     521.1     93.4      806.2     43.1      391.5     93.4      695.9     43.1
trig_data[16] D     451.1     86.3      737.5     37.1      395.0     86.2      699.7     37.1
trig_data[17] D     457.3     73.4      740.5     30.3      403.6     73.3      705.7     30.3
trig_data[18] D     455.9     73.0      738.7     30.3      405.6     73.1      708.1     30.4
trig_data[19] D     452.9     84.1      739.6     36.3      394.4     84.1      698.8     36.3
trig_data[20] D     448.5     91.1      735.3     40.7      391.3     91.1      695.7     40.8
trig_data[21] D     451.2     90.1      737.0     40.4      393.8     90.1      697.2     40.4
trig_data[22] D     455.4     79.2      737.2     32.8      406.5     79.3      708.2     32.9
trig_data[23] D     450.7     81.2      736.7     35.7      393.3     81.2      696.9     35.6
trig_data[24] D     448.9     92.5      782.6     41.5      391.2     92.5      695.6     41.6
trig_data[25] D     448.6     86.6      735.3     37.8      391.4     86.5      695.7     37.8
trig_data[26] D     519.1     93.9      805.7     42.1      390.9     93.9      695.8     42.1
trig_data[27] D     520.4     86.2      805.9     37.7      390.8     86.1      695.7     37.6
=================== ========= ========= ========= ========= ========= ========= ========= =========

Setup loses up to 130 ps on these paths and keeps at least 390 ps at SS.
Hold moves by 0.9 ps at most. The
sign-off's worst slacks of the whole block are those of the base: setup
+20.0 ps at SS and hold +8.1 ps at FF, neither on a changed path.

Sign-off
--------

``signoff run eco/config_error/signoff.toml`` from the patched copy compares
the ECO's netlist with the changed RTL (``rtl``) and with the changed RTL's
own synthesis (``equiv``), runs the bench with the changed vectors on the
RTL and on both netlists, and holds ports, pins, outline, placement, base
layers and the clock tree to r18 in its [frozen] table. The run at d2949e0
ended::

    SIGNOFF FAIL dtc_engine-config_error (not signed off): 28 passed; failed: record; open: rebuilt; not applicable: lock, antenna, levels, faults

Every check of function and layout passed: ``rtl``, ``equiv``, ``bench``,
``gatesim`` (24 of 24 runs), ``frozen`` (7 of 7), ``slack`` (36 of 36,
every corner in both modes), ``electrical`` (slew, capacitance and fanout),
``clocks``, ``routing`` (no open, short or violation), ``drc``, ``lvs``,
``ir`` and ``power``. These fail by design on a rehearsal:

============ ==================================================================
Check        Why
============ ==================================================================
``rebuilt``  The committed views are release 1.2's, and one entry of each
             timing model differs (the pin capacitance of ``trig_data[48]``,
             0.5842 against 0.5963 fF). The cause was not traced.
             Pending in the copy.
``record``   ``runs/signoff.csv`` has no row for ``dtc_engine-config_error``,
             since only releases are recorded. Pending in the copy from a345161.
``lock``     Not applicable: the copy in ``build/`` has no lock beside it, so it
             neither passes nor fails.
============ ==================================================================

With both rows pending, the run at a345161 (``make eco-source eco-signoff``)
ended::

    SIGNOFF OPEN dtc_engine-config_error (not signed off): 28 passed; open: rebuilt, record; not applicable: lock, antenna, levels, faults

SIGNOFF OPEN is not a sign-off, and none is claimed: the change is to be
released as 1.3 with its own views and figures.

The project's own base check passed on the same files, after both runs::

    INSTANCES PASS: 426649 instances, same masters, locations, orientations and status
    LAYERS PASS: 18 base layers identical, 52 s
    BASE CHECK PASS: build/eco/config_error/6_final.odb and build/eco/config_error/6_final.gds keep the base's instances and layers under M1

Time
----

================================ =========
Step                             Time
================================ =========
Synthesis of the changed RTL     342 s
Patch, incremental route         1,043 s
GDS                              36 s
Views                            312 s
Slack reports                    about 2 min
Sign-off                         about 19 min
================================ =========

Without the sign-off the ECO took about 31 minutes on eight threads, most of
it in detailed route, whose passes walk the whole die even for twelve nets.

What was not done
-----------------

The spare flip-flops and the ``clock`` command of the patch format were not
needed by this change. The command was run only on the clock tree database of
a development build, with no route. The ECO's views and figures are not
published or recorded, because the change is released only as 1.3.
