# Hold buffers by endpoint, by mode and by clock relation
#
# Counts the hold buffers of a database (instances named hold*), or only
# those not yet in BEFORE=<earlier database>. Each buffer is classed by the
# worst hold path through it: its endpoint pin, the mode in which that pin
# matters, and whether the launching and capturing registers share the
# driver of their clock net (a gate clone or a leaf buffer). A scan link is
# an SI endpoint whose buffer traces back, through buffers only, to a scan
# flop's QN. Timing on placement estimates, or on SPEF=<file>. With
# LIST=<file>, writes one line per buffer, and with LINKS_ONLY=1 it stops
# after the scan links. A report, with no pass mark: it
# fails when it finds no hold buffer or cannot trace one.
source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]

# Buffers already in the earlier stage
set earlier [dict create]
if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
    set before_db [odb::dbDatabase_create]
    odb::read_db $before_db $::env(BEFORE)
    foreach inst [[[$before_db getChip] getBlock] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set earlier [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $before_db
}

set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc input_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    return NULL
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Pins and ports served, through buffers
proc loads_of {inst} {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [[output_of $current] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[is_buffer [$term getInst]]} {
                lappend pending [$term getInst]
            } else {
                lappend loads $term
            }
        }
        foreach port [$net getBTerms] {
            lappend loads $port
        }
    }
    return $loads
}

# Driving pin or port, back through buffers
proc source_of {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [[input_of $inst] getNet]
        if {$net eq "NULL"} { return NULL }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [lindex $ports 0] : "NULL"}]
        }
        if {![is_buffer [$driver getInst]]} { return $driver }
        set inst [$driver getInst]
    }
    return NULL
}

proc is_iterm {object} {
    string match *dbITerm* $object
}

proc pin_name {object} {
    if {[is_iterm $object]} {
        return "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    return [$object getName]
}

proc timing_pin {name} {
    set pin [get_pins -quiet [string map {\\ {} \[ \\[ \] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
    }
    return $pin
}

# Late rise arrival of a register's clock, in ps
proc clock_arrival {inst} {
    foreach pin {CLK rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} {
            return [get_property [timing_pin "[$inst getName]/$pin"] arrival_max_rise]
        }
    }
    return ""
}

# Driver of a register's clock net: its gate clone or leaf buffer
proc clock_driver {inst} {
    foreach pin {CLK rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} continue
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        return [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    }
    return ""
}

# Gate clones keep their gate's name with _clone<n> appended
proc gate_family {name} {
    regsub {_clone[0-9]+$} $name {} name
    return $name
}

# Kind of endpoint
proc endpoint_kind {term} {
    if {![is_iterm $term]} {
        return port
    }
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} { return sram }
    if {[string match SDFH* [$master getName]]} {
        return [dict get {SI si D d SE se CLK clock} $pin]
    }
    if {[$master isSequential]} { return d }
    return other
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    return $inst
}

# Ends of the worst hold path through a buffer: the launching instance or
# port, and the endpoint's instance and pin. The path objects are read at
# once, since a later timing query can free them.
proc worst_path_through {buffer} {
    set paths [find_timing_paths -path_delay min -through [timing_pin "$buffer/Y"] -group_path_count 1]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set split [string last / $end]
    set capture [find_inst [string range $end 0 [expr {$split - 1}]]]
    if {$capture eq "NULL"} { return "" }
    set endpoint [$capture findITerm [string range $end [expr {$split + 1}] end]]
    if {[get_ports -quiet [string map {\[ \\[ \] \\]} $start]] ne ""} {
        set launch port
    } else {
        set launch [find_inst [string range $start 0 [expr {[string last / $start] - 1}]]]
    }
    return [list $launch $capture $endpoint $slack]
}

# Scan links, buffered or not
# Every SI pin traced back through buffers to its scan flop or port, with
# the Manhattan distance between the two cells and the HPWL of the SI nets.
set dbu [$block getDbUnitsPerMicron]
set links [dict create]
set link_length 0
set si_hpwl 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/SI is not connected"
    }
    set box [$net getTermBBox]
    set si_hpwl [expr {$si_hpwl + [$box dx] + [$box dy]}]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[input_of [$driver getInst]] getNet]]
    }
    if {$driver eq "NULL"} {
        dict incr links "from a port"
        continue
    }
    set launch [$driver getInst]
    lassign [$launch getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set link_length [expr {$link_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set launch_driver [clock_driver $launch]
    set capture_driver [clock_driver $inst]
    if {$launch_driver eq $capture_driver} {
        dict incr links "same clock driver"
    } elseif {[gate_family $launch_driver] eq [gate_family $capture_driver]} {
        dict incr links "clones of one gate"
    } else {
        dict incr links "different clock drivers"
    }
}
puts "scan links by clock relation"
dict for {relation number} $links {
    puts [format "  %-40s %6d" $relation $number]
}
puts [format "scan link length %.0f um (cell to cell), SI net HPWL %.0f um" \
    [expr {$link_length / double($dbu)}] [expr {$si_hpwl / double($dbu)}]]
if {[info exists ::env(LINKS_ONLY)] && $::env(LINKS_ONLY)} {
    exit
}

set list_file ""
if {[info exists ::env(LIST)] && $::env(LIST) ne ""} {
    set list_file [open $::env(LIST) w]
    puts $list_file "buffer kind mode clock launch capture launch_driver capture_driver skew_ps"
}

set kinds [dict create]
set modes [dict create]
set relations [dict create]
set skews [dict create]
set count 0
set untraced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $earlier $name]} continue
    incr count
    set loads [loads_of $inst]
    set source [source_of $inst]
    if {![llength $loads] || $source eq "NULL"} {
        incr untraced
        puts "untraced: $name"
        continue
    }

    # Endpoint kind and mode, from the worst hold path through the buffer
    set worst [worst_path_through $name]
    if {$worst eq ""} {
        incr untraced
        puts "no hold path through $name"
        continue
    }
    lassign $worst launch capture endpoint slack
    set end_kind [endpoint_kind $endpoint]
    set scan_source [expr {[is_iterm $source] && [[$source getMTerm] getName] eq "QN" \
        && [string match SDFH* [[[$source getInst] getMaster] getName]]}]
    switch $end_kind {
        si {
            if {$launch eq "port"} {
                set kind "scan input port"
            } elseif {$scan_source} {
                set kind "scan link"
            } else {
                set kind "scan input from logic"
            }
            set mode shift
        }
        se {
            set kind "scan enable"
            set mode both
        }
        d { set kind "functional D" ; set mode func }
        sram { set kind "functional SRAM" ; set mode func }
        default { set kind "functional $end_kind" ; set mode func }
    }
    dict incr kinds $kind
    dict incr modes $mode

    # Clocks of the launching and capturing registers
    if {$launch eq "port"} {
        set relation "launched at a port"
    } elseif {$launch eq "NULL"} {
        set relation "launch not found"
    } else {
        set launch_driver [clock_driver $launch]
        set capture_driver [clock_driver $capture]
        if {$launch_driver eq $capture_driver} {
            set relation "same clock driver"
        } elseif {[gate_family $launch_driver] eq [gate_family $capture_driver]} {
            set relation "clones of one gate"
        } else {
            set relation "different clock drivers"
        }
        set launch_arrival [clock_arrival $launch]
        set capture_arrival [clock_arrival $capture]
        if {$launch_arrival ne "" && $capture_arrival ne ""} {
            set skew [expr {$capture_arrival - $launch_arrival}]
            dict lappend skews "$kind|$relation" $skew
            if {$list_file ne ""} {
                puts $list_file [format "%s {%s} %s {%s} %s %s %s %s %.1f" $name $kind $mode $relation \
                    [$launch getName] [$capture getName] $launch_driver $capture_driver $skew]
            }
        }
    }
    dict incr relations "$kind|$relation"
}
if {$list_file ne ""} {
    close $list_file
}

if {$count == 0} {
    error "no hold buffers in $::env(DATABASE)"
}
if {$untraced} {
    error "$untraced of $count hold buffers could not be traced"
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts "hold buffers: $count in $::env(DATABASE)"
puts "\nby endpoint"
dict for {kind number} $kinds {
    puts [format "  %-40s %6d" $kind $number]
}
puts "\nby mode"
dict for {mode number} $modes {
    puts [format "  %-40s %6d" $mode $number]
}
puts "\nby clock relation, capture minus launch clock arrival in ps (late rise)"
puts [format "  %-20s %-26s %6s %8s %8s %8s %8s" kind relation count mean median "> 0" "> 10"]
foreach key [lsort [dict keys $relations]] {
    lassign [split $key |] kind relation
    set values [expr {[dict exists $skews $key] ? [dict get $skews $key] : {}}]
    if {[llength $values]} {
        set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        set middle [format %.1f [median $values]]
        set late [llength [lsearch -all -inline -not -regexp $values {^-|^0(\.0*)?$}]]
        set far [llength [lmap value $values {if {$value > 10} {set value} else continue}]]
    } else {
        lassign {- - - -} mean middle late far
    }
    puts [format "  %-20s %-26s %6d %8s %8s %8s %8s" $kind $relation [dict get $relations $key] $mean $middle $late $far]
}
