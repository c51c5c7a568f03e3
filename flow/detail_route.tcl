# Detailed route
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
    error "the database has no global route"
}

# The router's last passes work on stubborn tiles only. In r22b one violation
# was left from the 17th pass on, and the 53rd pass did not finish in 45
# minutes, so the passes are capped. route_repair.tcl takes what is left.
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24
puts "violations after detailed route: [drt::detailed_route_num_drvs]"
save_stage $::env(BUILD_DIR)/5_2_1_droute.odb
