# Violations left by detailed route, then the antenna and connection checks
source $::env(SETUP)
source [file join [file dirname [info script]] eco_route.tcl]
load_stage $::env(BUILD_DIR)/5_2_1_droute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swaps a cell with the nearest movable cell of its master whose box lies
# clear of x0..x1, within 15 um. Rows are full at this stage, so a swap is
# the least change that stays legal, padding included. Returns the other cell.
proc swap_clear_of {inst x0 x1} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set limit [expr {15 * [$block getDbUnitsPerMicron]}]
    set best NULL
    set best_distance $limit
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ne "PLACED" || [$other isDoNotTouch]} continue
        if {[$other getMaster] ne [$inst getMaster]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0} continue
        set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no cell of the master of [$inst getName] within 15 um to swap with"
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    $inst setOrient [$best getOrient]
    $inst setOrigin {*}[$best getOrigin]
    $best setOrient $orient
    $best setOrigin {*}$origin
    puts [format "swapped %s with %s, %.3f um apart" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    return $best
}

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
        # of the signal net within 1 um of such a violation change places
        # with a cell of their master 1 um clear of it, and the nets of both
        # are routed again.
        if {!$supply} continue
        set keep_x0 [expr {round(($x0 - 1.0) * $dbu)}]
        set keep_x1 [expr {round(($x1 + 1.0) * $dbu)}]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                set gap_x [expr {max([$box xMin] / double($dbu) - $x1, $x0 - [$box xMax] / double($dbu), 0)}]
                set gap_y [expr {max([$box yMin] / double($dbu) - $y1, $y0 - [$box yMax] / double($dbu), 0)}]
                if {$gap_x > 1.0 || $gap_y > 1.0} continue
                if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
                    error "[$inst getName] lies at a violation against a supply and may not move"
                }
                foreach cell [list $inst [swap_clear_of $inst $keep_x0 $keep_x1]] {
                    foreach pin [$cell getITerms] {
                        set pin_net [$pin getNet]
                        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
                            dict set touched [$pin_net getName] 1
                        }
                    }
                }
            }
        }
    }
    check_placement -verbose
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
