# Detailed route, then antenna repair with a reroute of what it touched
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
    error "the database has no global route"
}

# The router's last passes work on stubborn tiles only. In r22b one violation
# was left from the 17th pass on, and the 53rd pass did not finish in 45
# minutes, so the passes are capped and what is left is routed again below.
set drc_report $::env(BUILD_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter 24

# Leftover violations
# The nets named in the report lose their wires and are routed again, as in
# the ECO stages, which fail if any violation is left.
set violations [drt::detailed_route_num_drvs]
puts "violations after the main route: $violations"
if {$violations} {
    source [file join [file dirname [info script]] eco_route.tcl]
    global_route -start_incremental
    set touched [dict create]
    set report [open $drc_report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        dict set touched $name 1
    }
    close $report
    if {![dict size $touched]} {
        error "$violations violations left and no net named in $drc_report"
    }
    route_changed_nets touched drt_repair
}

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
