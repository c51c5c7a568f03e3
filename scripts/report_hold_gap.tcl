# Hold slack on global-route estimates against sign-off's, by kind of endpoint
#
# DATABASE is a global route database and SIGNOFF the output folder of a
# sign-off run of the same build. The design is routed globally again as the
# flow does, and every hold endpoint is timed on the fitted wire model at SS
# and FF. Its gap is the worse of those two slacks minus sign-off's worst
# hold slack over every mode and corner. Endpoints are classed by what they
# capture and by whether the launching and capturing registers share the
# driver of their clock net. Only endpoints under LIMIT ps (default 40) on
# the estimate count, since the repair margin acts there. A report: it fails
# when sign-off has no hold slack or no endpoint matches.
source $::env(SETUP)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40}]

# Sign-off's hold slack, worst over modes and corners, in ps
set signoff [dict create]
foreach table [glob -nocomplain $::env(SIGNOFF)/timing/*/*/sta.tsv] {
    set file [open $table]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] ne {slack min hold}} continue
        set pin [lindex $fields 5]
        set slack [expr {[lindex $fields 4] * 1e3}]
        if {![dict exists $signoff $pin] || $slack < [dict get $signoff $pin]} {
            dict set signoff $pin $slack
        }
    }
    close $file
}
if {![dict size $signoff]} {
    error "no hold slack in $::env(SIGNOFF)/timing/*/*/sta.tsv"
}

load_stage $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -allow_congestion
set_wire_parasitics
estimate_parasitics -global_routing

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    return $inst
}

proc clock_driver {inst} {
    foreach pin {CLK rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { return [[$other getInst] getName] }
        }
        return port
    }
    return ""
}

proc endpoint_class {pin start} {
    set split [string last / $pin]
    if {$split < 0} {
        return "output port"
    }
    set inst [find_inst [string range $pin 0 [expr {$split - 1}]]]
    set master [$inst getMaster]
    set name [string range $pin [expr {$split + 1}] end]
    if {[$master isBlock]} {
        set kind "SRAM input"
    } elseif {[string match ICG* [$master getName]]} {
        set kind "clock gate $name"
    } else {
        set kind "register $name"
    }
    set start_split [string last / $start]
    if {$start_split < 0} {
        return "$kind, from a port"
    }
    set launch [find_inst [string range $start 0 [expr {$start_split - 1}]]]
    if {[clock_driver $launch] eq [clock_driver $inst]} {
        return "$kind, one clock driver"
    }
    return "$kind, two clock drivers"
}

# Worse of SS and FF on the estimate
set estimate [dict create]
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $estimate $pin] || $slack < [lindex [dict get $estimate $pin] 0]} {
            dict set estimate $pin [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
    }
}

set gaps [dict create]
set worst [dict create]
dict for {pin entry} $estimate {
    lassign $entry slack start
    if {$slack >= $limit || ![dict exists $signoff $pin]} continue
    set class [endpoint_class $pin $start]
    set gap [expr {$slack - [dict get $signoff $pin]}]
    dict lappend gaps $class $gap
    if {![dict exists $worst $class] || $gap > [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $gap $pin $start]
    }
}
if {![dict size $gaps]} {
    error "no endpoint under $limit ps on the estimate has a sign-off hold slack"
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

puts "hold gap, estimate minus sign-off, ps, endpoints under $limit ps on the estimate"
puts [format "%-40s %6s %7s %7s %7s %7s  %s" class count median 90th 99th largest "largest at"]
foreach class [lsort [dict keys $gaps]] {
    set values [dict get $gaps $class]
    lassign [dict get $worst $class] gap pin start
    puts [format "%-40s %6d %7.1f %7.1f %7.1f %7.1f  %s from %s" $class [llength $values] \
        [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] $gap $pin $start]
}
