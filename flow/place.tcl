# Global placement
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/2_4_pdn.odb
read_mode_sdc flow
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Room beside the SRAM pins
# The pins of both SRAM columns face the channel across a gap each. The gaps
# carry every SRAM net and take the pins' hold buffers after the tree, and in
# r22c the router could not close the last spacing violation in the gap
# before column B, which the placer had filled to 60% like the rest of the
# core. Partial blockages hold the gaps near 40% whenever the global placer
# runs. The gaps are kept on the block, and the blockages go again before any
# legalization, which would read them as hard.
# Releases before 1.3 have no pin gaps in their settings.
set gap_blockages {}
if {[info exists pin_gap_density]} {
    foreach region [$block getRegions] {
        if {[$region getName] eq "channel"} {
            set channel_box [lindex [$region getBoundaries] 0]
        }
    }
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set pin_gaps {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= [$channel_box xMin]} {
            dict set pin_gaps [expr {[$box xMax] + $halo}] [$channel_box xMin]
        } else {
            dict set pin_gaps [$channel_box xMax] [expr {[$box xMin] - $halo}]
        }
    }
    if {[dict size $pin_gaps] != 2} {
        error "expected one pin gap on either side of the channel, found [dict size $pin_gaps]"
    }
    odb::dbStringProperty_create $block pin_gaps $pin_gaps
    set gap_blockages [pin_gap_blockages]
}

# Regions left to the placer
# The floorplan sizes a region for each group of units from its synthesized
# area and places the SRAM columns and pins by them. Exclusive fences cost
# 180 ps of slack at legalization (run r2), because the global placer stops
# with GPL-0301 on them and the cells had to be packed into the fences after
# placement. The regions are therefore taken out here, and the SRAM columns,
# the pin sides and the netlist keep the units in their west-to-east order.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Synthesis buffers out
# ABC buffers high fanout with strings of BUFx2 (9,139 in r8). Behind the
# labeler's select registers five of them in a row took 60 to 100 ps each
# on r7's worst routed paths. They are removed before placement, and the
# repair stage buffers those nets again as trees of sized buffers.
remove_buffers

# Timing-driven placement is left off: its repair inside the placer took
# over a quarter of an hour a pass at 50,000 cells, and the repair stage
# that follows does the same work once.
global_placement -density $place_density -routability_driven
foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}

# Spare islands, fixed and dont_touch, which later legalization works round
# Releases before 1.2 have no spare kit in their settings and no spares.
if {[info exists spare_kit]} {
    source flow/spares.tcl
}

estimate_parasitics -placement
report_stage "global placement"
save_stage $::env(BUILD_DIR)/3_1_place.odb
