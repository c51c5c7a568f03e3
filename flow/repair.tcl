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

# Spread again with the repair's cells
# The clock gate clones and the repair buffers gather where the queues'
# enables and write data fan out. In r24 they took the deposit queue's band
# from 60% after global placement to 88% after legalization, and the last
# incremental global route detoured its nets over column B (-541.8 ps). A
# second global placement from these positions, with every cell in, brings
# the band to about 70%, and the repair runs again on the moved cells.
if {[info exists respread_density]} {
    set gap_blockages [pin_gap_blockages]
    global_placement -skip_initial_place -density $respread_density -overflow 0.05
    foreach blockage $gap_blockages {
        odb::dbBlockage_destroy $blockage
    }
    estimate_parasitics -placement
    report_stage "spread again"
    repair_design
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 0 -max_utilization 70
}

global_connect
estimate_parasitics -placement
report_stage "after repair"
save_stage $::env(BUILD_DIR)/3_3_repair.odb
