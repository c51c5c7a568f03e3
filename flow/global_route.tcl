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
# A fanout limit for this repair only: in r13 a BUFx24 drove 95 clock gate
# test enables over 33 by 46 um, which global route read under the slew
# margin and the extraction at 326 ps, over the limit.
set_max_fanout 32 [current_design]
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
# repair_design splits a net over the fanout limit with its smallest buffer
# and leaves the new net's slew as it is. In r14 such a BUFx2 drove 32 loads
# over 102 um, 342 ps at sign-off. A second pass, on the same estimates,
# finds about 60 nets over the margin and sizes or buffers them.
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_stage "after slew and load repair"

repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 0 -max_utilization 75

# Hold margins by endpoint
# Clock uncertainty set on a pin replaces the clock's own, so each pin gets
# the SDC's hold uncertainty plus the difference of its margin over the
# register margin. The free ports stay out: scan_en reaches every flop.
set sdc_file [open [dict get $sdc_files $flow_mode]]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> clock_hold_uncertainty]} {
    error "no hold uncertainty in [dict get $sdc_files $flow_mode]"
}

set data_inputs [get_ports -quiet [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $flow_free_ports || [get_clocks -quiet $name] ne ""} continue
    set name
}]]
set port_registers [dict create]
foreach path_end [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path_end pin]]
    dict set port_registers [get_full_name $cell] $cell
}
set port_clock_pins [get_pins -of_objects [dict values $port_registers] -filter "is_clock"]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $grt_hold_margin_port_ps - $grt_hold_margin_ps}] $port_clock_pins

set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "is_clock"]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $grt_hold_margin_sram_ps - $grt_hold_margin_ps}] $sram_clock_pins
puts "hold margins: $grt_hold_margin_ps ps, [llength $port_clock_pins] port registers $grt_hold_margin_port_ps ps, [llength $sram_clock_pins] SRAM clock pins $grt_hold_margin_sram_ps ps"

repair_timing -hold -hold_margin $grt_hold_margin_ps -max_utilization 75
unset_clock_uncertainty -hold $port_clock_pins
unset_clock_uncertainty -hold $sram_clock_pins
# Hold buffers and resized cells load nets that repair_design left within
# its margin, so slew and load are repaired once more.
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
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

# Stop before detailed route when far from timing
# The ECO stages mend tens of picoseconds, and the detailed route takes over
# an hour. make deletes a failed stage's database, so a copy is kept.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {[info exists grt_stop_setup_ps] && ($setup_slack < $grt_stop_setup_ps || $hold_slack < $grt_stop_hold_ps)} {
    save_stage $::env(BUILD_DIR)/5_1_grt_stopped.odb
    error [format "global route ends at %.1f ps setup and %.1f ps hold, below %s and %s ps" \
        $setup_slack $hold_slack $grt_stop_setup_ps $grt_stop_hold_ps]
}
