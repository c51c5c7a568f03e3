# Slack on global-route estimates against slack on extracted wires, on the
# same endpoints
#
# DATABASE is a routed database and SPEF its extraction. The design is routed
# globally again in this session, timed on the estimates of each wire model
# in MODELS (platform: the kit's per-layer values; fitted: the flow's own,
# from scripts/fit_wire_rc.py), and then on the SPEF. The table lists the
# COUNT worst setup endpoints at SS and the COUNT worst hold endpoints at FF
# on the SPEF, and the gap (estimate minus extracted) of each. The summary
# gives the gap's median and 90th percentile over the 500 worst endpoints,
# from which the flow's repair margins are set. Fails when an endpoint of
# the extracted list has no path on an estimate.
source $::env(SETUP)
load_stage $::env(DATABASE)
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 15}]
set models [expr {[info exists ::env(MODELS)] ? $::env(MODELS) : {platform fitted}}]
set sample 500

global_route -allow_congestion

# Endpoint, slack, data arrival and capture clock delay of every endpoint, in ps
proc endpoint_slacks {side corner} {
    set result {}
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        dict set result $pin [list \
            [expr {[$path_end slack] * 1e12}] \
            [expr {[$path_end data_arrival_time] * 1e12}] \
            [expr {[$path_end target_clk_delay] * 1e12}]]
    }
    return $result
}

set timings {}
foreach model $models {
    set_wire_parasitics $model
    estimate_parasitics -global_routing
    dict set timings $model,setup [endpoint_slacks max ss]
    dict set timings $model,hold [endpoint_slacks min ff]
}

foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
dict set timings extracted,setup [endpoint_slacks max ss]
dict set timings extracted,hold [endpoint_slacks min ff]

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

foreach check {setup hold} {
    set extracted [dict get $timings extracted,$check]
    set order [lsort -real -stride 2 -index {1 0} $extracted]
    puts ""
    puts "$check, [expr {$check eq "setup" ? "SS" : "FF"}], ps: slack extracted, then per model slack, gap, data arrival gap, capture clock gap"
    set header [format "%-58s %9s" endpoint extracted]
    foreach model $models {
        append header [format " | %-8s %8s %8s %8s %8s" $model slack gap arrival capture]
    }
    puts $header
    set rank 0
    set gaps {}
    foreach {pin values} $order {
        lassign $values slack arrival capture
        set line [format "%-58s %9.1f" [string range $pin end-57 end] $slack]
        foreach model $models {
            set estimate [dict get $timings $model,$check]
            if {![dict exists $estimate $pin]} {
                error "$pin has no $check path on the $model estimate"
            }
            lassign [dict get $estimate $pin] model_slack model_arrival model_capture
            set gap [expr {$model_slack - $slack}]
            dict lappend gaps $model $gap
            append line [format " | %-8s %8.1f %8.1f %8.1f %8.1f" "" $model_slack $gap \
                [expr {$model_arrival - $arrival}] [expr {$model_capture - $capture}]]
        }
        if {$rank < $count} {
            puts $line
        }
        if {[incr rank] >= $sample} break
    }
    foreach model $models {
        set values [dict get $gaps $model]
        puts [format "%s gap on the %d worst %s endpoints, %s: median %.1f ps, 90th percentile %.1f ps, largest %.1f ps" \
            $check [llength $values] $check $model [percentile $values 0.5] [percentile $values 0.9] [percentile $values 1.0]]
    }
}
