# Global route, with repair on global-route wires and antenna repair
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "global route"
report_worst_slack -min -digits 1

# Repair on global-route wires
# The placement estimate misses the detours and layer changes of the real
# wires, so slew, setup and hold are repaired again here, and the new and
# resized cells are legalized and their nets routed incrementally.
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_stage "after slew and load repair"

repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 0 -max_utilization 75
repair_timing -hold -hold_margin $grt_hold_margin_ps -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_stage "after timing repair"
report_worst_slack -min -digits 1

# Antennas
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/grt_antennas.rpt

global_connect
estimate_parasitics -global_routing
report_stage "global route, repaired"
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
write_guides $::env(BUILD_DIR)/route.guide
save_stage $::env(BUILD_DIR)/5_1_grt.odb
