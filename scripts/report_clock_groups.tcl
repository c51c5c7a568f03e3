# Register clock arrivals by group: where the spread comes from
#
# For every register, the late rise arrival of its clock at SS, with the
# derates, on placement estimates, on global-route wires (ROUTE=global) or
# on the SPEF given (SPEF=...). Prints the
# percentiles of all registers, then one line per clock gate (its registers'
# count, earliest, median and latest arrival, and the gate's own clock pin)
# and per leaf net of the free registers, sorted by median. A report, with
# no pass mark: it fails only when it finds no register with an arrival.
source $::env(SETUP)
load_stage $::env(DATABASE)
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "global"} {
    # The databases keep no global route, so it is routed again as the
    # global route stage does, without its repairs.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    pin_access
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
sta::worst_slack_cmd max

# Late rise arrival at SS of a clock pin, in ps, or "" without one
proc late_arrival {pin} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} continue
            if {$mark ne "^" || $corner ne "ss"} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$best eq "" || $time > $best} {
                set best $time
            }
        }
        $paths finish
    }
    return $best
}

# The clock gate above a clock pin, or free below the port
source [file join [file dirname [info script]] clock_walk.tcl]
proc gate_above {iterm} {
    set found [clock_gate_of $iterm]
    return [expr {$found eq "port" ? "free" : $found}]
}

proc timing_pin {inst_name pin} {
    set name [string map {\\ {}} $inst_name]
    return [get_pins [string map {\[ \\[ \] \\]} $name/$pin]]
}

set all {}
set by_gate {}
set by_leaf {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [late_arrival [timing_pin [$inst getName] CLK]]
    if {$arrival eq ""} continue
    lappend all $arrival
    set gate [gate_above $clock_pin]
    dict lappend by_gate $gate $arrival
    if {$gate eq "free"} {
        dict lappend by_leaf [[$clock_pin getNet] getName] $arrival
    }
}
if {![llength $all]} {
    puts "clock groups: FAIL (no register has a clock arrival)"
    exit 1
}

set sorted [lsort -real $all]
set count [llength $sorted]
puts [format "registers %d, late arrival at SS, ps: spread %.1f" $count [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
foreach fraction {0 0.01 0.05 0.25 0.5 0.75 0.95 0.99 1} {
    puts [format "  percentile %4.0f  %7.1f" [expr {100 * $fraction}] [lindex $sorted [expr {int($fraction * ($count - 1))}]]]
}

proc group_line {kind name values extra} {
    set values [lsort -real $values]
    return [list [lindex $values [expr {[llength $values] / 2}]] \
        [format "%-5s %-40s %5d %7.1f %7.1f %7.1f %s" $kind $name [llength $values] \
            [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] $extra]]
}
set lines {}
dict for {gate values} $by_gate {
    if {$gate eq "free" || $gate eq "none"} continue
    set own [late_arrival [timing_pin $gate CLK]]
    lappend lines [group_line gate $gate $values [expr {$own eq "" ? "" : [format "gate CLK %.1f" $own]}]]
}
dict for {leaf values} $by_leaf {
    lappend lines [group_line leaf $leaf $values ""]
}
puts [format "%-5s %-40s %5s %7s %7s %7s" kind name count first median last]
foreach line [lsort -real -index 0 $lines] {
    puts [lindex $line 1]
}
