# Global placement
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/2_4_pdn.odb
read_mode_sdc flow
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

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

# Spare islands, fixed and dont_touch, which later legalization works round
# Releases before 1.2 have no spare kit in their settings and no spares.
if {[info exists spare_kit]} {
    source flow/spares.tcl
}

estimate_parasitics -placement
report_stage "global placement"
save_stage $::env(BUILD_DIR)/3_1_place.odb
