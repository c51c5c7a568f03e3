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
