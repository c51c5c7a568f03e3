# Timing repair after placement
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_2_stitch.odb
read_mode_sdc flow
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

report_stage "before repair"

buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
# Repair chases the worst path alone and leaves the rest of the TNS: with
# every violating endpoint in play, its first pass had not ended after a
# quarter of an hour at this size.
repair_timing -setup -repair_tns 0 -max_utilization 70

global_connect
estimate_parasitics -placement
report_stage "after repair"
save_stage $::env(BUILD_DIR)/3_3_repair.odb
