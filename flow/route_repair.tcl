# Violations left by detailed route, then the antenna and connection checks
source $::env(SETUP)
source [file join [file dirname [info script]] eco_route.tcl]
load_stage $::env(BUILD_DIR)/5_2_1_droute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Violation report
set report [open $::env(BUILD_DIR)/route_drc.rpt]
set text [read $report]
close $report
set violations {}
foreach {match kind sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend violations [list $kind [regexp -all -inline {net:(\S+)} $sources] $x0 $y0 $x1 $y1 $layer]
}
if {[regexp -all {violation type:} $text] != [llength $violations]} {
    error "unparsed violations in route_drc.rpt"
}
puts "violations left by detailed route: [llength $violations]"

if {[llength $violations]} {
    global_route -start_incremental
    set touched [dict create]
    foreach violation $violations {
        lassign $violation kind sources x0 y0 x1 y1 layer
        set nets {}
        foreach {match name} $sources {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the database"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
                dict set touched $name 1
            }
        }
        puts "$kind on $layer at ($x0, $y0): [join [lmap {match name} $sources {set name}] { }]"
        if {![llength $nets]} {
            error "a violation between supply nets only: $kind at ($x0, $y0)"
        }

        # Supply via stacks
        # In r22c the one violation left was a scan input's M3 wire next to
        # the M3 landing of the via stack that joins a VSS rail to a VSS
        # stripe, and routing the net again, or swapping its flop, only
        # moved or spread it. The stack at that crossing is taken out, as the
        # router's own PDN via repair would: the shapes of the supply net
        # that lie wholly within 0.2 um of the violation. The rail keeps its
        # stacks at every other stripe, and the sign-off's grid and drop
        # checks judge the result.
        set supplies [lmap {match name} $sources {
            set net [$block findNet $name]
            if {[$net getSigType] ni {POWER GROUND}} continue
            set net
        }]
        set window [lmap {value margin} [list $x0 -0.2 $y0 -0.2 $x1 0.2 $y1 0.2] {
            expr {round(($value + $margin) * [$block getDbUnitsPerMicron])}
        }]
        foreach net $supplies {
            set removed 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box xMin] < [lindex $window 0] || [$box yMin] < [lindex $window 1]
                        || [$box xMax] > [lindex $window 2] || [$box yMax] > [lindex $window 3]} continue
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
            if {!$removed} {
                error "no shape of [$net getName] to take out at ($x0, $y0)"
            }
            puts "shapes of [$net getName] taken out at ($x0, $y0): $removed"
        }
    }
    # Each stop on a pin without access point (DRT-1231) takes an attempt,
    # and r22c's first two attempts stopped so.
    route_changed_nets touched drt_repair 6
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
