# Incremental route of the nets an ECO changed
# Used by the ECO stages on a routed database, after global_route
# -start_incremental and the edits. touched_var names a dict whose keys are
# the nets to route again; nets the router later stops on are added to it.
proc route_changed_nets {touched_var label {attempts 4}} {
    upvar 1 $touched_var touched
    set block [ord::get_db_block]
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "nets to route again: [dict size $touched], wires destroyed on $destroyed"

    # Incremental route
    # Global route fails on overflow in the incremental mode too (GRT-0118); the
    # congestion report is checked as well.
    set congestion $::env(BUILD_DIR)/congestion_$label.rpt
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion
    if {[file exists $congestion] && [file size $congestion] > 0} {
        error "global route overflow after the ECO, see $congestion"
    }

    # Detailed route
    # On this routed database the router can stop with DRT-1231 (a pin without
    # access point) on nets that the repair did not touch, here the scan enable
    # nets of two flops (r14). It can also leave shorts between a rerouted net
    # and wires it may not rip up: in r14 50 violations stayed from the third
    # iteration to the last. Either way the wires of the nets named are destroyed
    # too and the route is run again, the earlier attempts with few iterations.
    # A pin that stops the route twice, or violations left after the last
    # attempt, fail the stage.
    set drc_report $::env(BUILD_DIR)/${label}_drc.rpt
    set stopped_pins {}
    for {set attempt 1} {1} {incr attempt} {
        set iterations [expr {$attempt < $attempts ? 5 : 64}]
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter $iterations
        } message]
        set output [utl::teeStringEnd]

        set names {}
        if {$failed} {
            set pins {}
            foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
                lappend pins $name
            }
            set pins [lsort -unique $pins]
            if {![llength $pins] || $attempt >= $attempts} {
                error "detailed route failed: $message"
            }
            foreach name $pins {
                if {[lsearch -exact $stopped_pins $name] >= 0} {
                    error "detailed route stopped twice on pin $name"
                }
                lappend stopped_pins $name
                regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                    error "detailed route stopped on $name, which is not in the database"
                }
                lappend names [[[$inst findITerm $pin_name] getNet] getName]
            }
            puts "route attempt $attempt stopped on [join $pins { }] (DRT-1231)"
        } else {
            set violations [drt::detailed_route_num_drvs]
            puts "route attempt $attempt: $violations violations after $iterations iterations"
            if {!$violations} break
            if {$attempt >= $attempts} {
                error "$violations detailed-route violations after the ECO, see $drc_report"
            }
            set report [open $drc_report]
            foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
                lappend names $name
            }
            close $report
        }

        set destroyed 0
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the database"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
            dict set touched $name 1
        }
        puts "route attempt $attempt: wires destroyed on $destroyed more nets: [join [lsort -unique $names] { }]"
    }
    if {[check_antennas -report_file $::env(BUILD_DIR)/${label}_antennas.rpt]} {
        error "antenna violations after the ECO"
    }
    if {![design_is_routed]} {
        error "the design has unrouted nets after the ECO"
    }
}
