# Timing ECO on the routed database
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Global routes for the repair
# The repair estimates each net it changes from the global router's routes,
# which a new session does not have: in run r6, repair_timing stopped on the
# first buffered net with RSZ-0074. The nets are therefore routed globally
# again, with the settings of the global-route stage; this writes new guides
# only and leaves the detailed wires in place.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $::env(BUILD_DIR)/congestion_eco_start.rpt
estimate_parasitics -global_routing

# Extracted wires
# The SPEF is read for each corner on its own: read once, the fast corner's
# hold came out a few ps off.
proc extract_wires {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
extract_wires $::env(BUILD_DIR)/5_2_route.spef
report_stage "routed, extracted"
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Each signal net's pins, masters and places before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}
set before {}
foreach net [signal_nets] {
    dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Unchanged nets keep their extracted wires; nets that the repair changes
# are estimated from their incremental global routes. A repair that stops
# leaves the routed database as it is, with the reason in the log.
global_route -start_incremental
foreach step {setup hold} {
    set options [expr {$step eq "setup" ? {-setup -repair_tns 100} : {-hold -hold_margin 2}}]
    if {[catch {repair_timing {*}$options -max_utilization 75} message]} {
        puts "ECO REPAIR STOPPED ($step): $message"
    }
}

# Only new and resized cells may move: the others are locked while those
# are legalized, so that routed cells keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins, cells or places changed are taken off, so
# that the router lays them again.
set touched 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets to route again: $touched"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/congestion_eco.rpt
if {$touched} {
    detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -verbose 1
    check_placement -verbose
    global_connect
    extract_wires $::env(BUILD_DIR)/5_3_eco.spef
    report_stage "after the ECO, extracted"
    report_worst_slack -min -digits 1
}
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
save_stage $::env(BUILD_DIR)/5_3_eco.odb
