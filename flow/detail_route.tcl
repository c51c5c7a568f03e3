# Detailed route
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(BUILD_DIR)/route_drc.rpt -save_guide_updates -verbose 1

save_stage $::env(BUILD_DIR)/5_2_route.odb
