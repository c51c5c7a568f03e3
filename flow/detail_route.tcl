# Detailed route, then antenna repair with a reroute of what it touched
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
    error "the database has no global route"
}

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -save_guide_updates -verbose 1

# Antennas
# The kit has no antenna rules and no diode cell (see global_route.tcl), so
# a violation here stops the flow rather than being repaired.
if {[check_antennas -report_file $::env(BUILD_DIR)/drt_antennas.rpt]} {
    error "antenna violations after detailed route"
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
report_design_area
save_stage $::env(BUILD_DIR)/5_2_route.odb
