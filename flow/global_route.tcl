# Global route
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"
report_worst_slack -min -digits 1
save_stage $::env(BUILD_DIR)/5_1_grt.odb
