# Detailed placement
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_3_repair.odb
read_mode_sdc flow
set_wire_parasitics

apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage "legalized"

# Repair of what legalization moved, then legalize the few new cells
repair_timing -setup -repair_tns 0 -max_utilization 70
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "detailed placement"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
save_stage $::env(BUILD_DIR)/3_4_place.odb
