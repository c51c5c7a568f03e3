# Violations left by detailed route, then the antenna and connection checks
source $::env(SETUP)
source [file join [file dirname [info script]] eco_route.tcl]
load_stage $::env(BUILD_DIR)/5_2_1_droute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    set moved [dict create]
    foreach violation $violations {
        lassign $violation kind sources x0 y0 x1 y1 layer
        set nets {}
        set supply 0
        foreach {match name} $sources {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the database"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                set supply 1
            } else {
                lappend nets $net
                dict set touched $name 1
            }
        }
        puts "$kind on $layer at ($x0, $y0): [join [lmap {match name} $sources {set name}] { }]"
        if {![llength $nets]} {
            error "a violation between supply nets only: $kind at ($x0, $y0)"
        }

        # A signal pin under a supply via stack
        # In r22c a scan input under the M2 to M5 stack of a power stripe
        # was routed into the stack's M3 landing in every attempt. The cells
        # of the signal net within 1 um of such a violation move away from
        # the stripe, and all their nets are routed again.
        if {!$supply} continue
        set vx [expr {($x0 + $x1) / 2.0}]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                set gap_x [expr {max([$box xMin] / double($dbu) - $x1, $x0 - [$box xMax] / double($dbu), 0)}]
                set gap_y [expr {max([$box yMin] / double($dbu) - $y1, $y0 - [$box yMax] / double($dbu), 0)}]
                if {$gap_x > 1.0 || $gap_y > 1.0} continue
                set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set step [expr {($centre < $vx ? -1 : 1) * ($width + 1.0)}]
                dict set moved [$inst getName] $step
            }
        }
    }

    # Moves
    # The other cells are locked, so that legalization moves only these.
    if {[dict size $moved]} {
        set status [dict create]
        foreach inst [$block getInsts] {
            dict set status [$inst getName] [$inst getPlacementStatus]
            if {![dict exists $moved [$inst getName]] && [$inst isPlaced]} {
                $inst setPlacementStatus LOCKED
            }
        }
        dict for {name step} $moved {
            set inst [$block findInst $name]
            if {[$inst isFixed] && [dict get $status $name] ne "PLACED"} {
                error "$name is [dict get $status $name] and cannot move"
            }
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + round($step * $dbu)}] $y
        }
        detailed_placement
        dict for {name status_before} $status {
            [$block findInst $name] setPlacementStatus $status_before
        }
        check_placement -verbose
        dict for {name step} $moved {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            puts [format "moved %s to (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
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
