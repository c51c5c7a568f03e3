# scan_en at the scan flops and clock gates, shift mode, SS
source $::env(SETUP)

# Slow corner only
set ::env(CORNER) ss
load_stage $::env(DATABASE)
set ::clock_tree_built 1
set port_name [expr {[info exists ::env(SCAN_ENABLE)] && $::env(SCAN_ENABLE) ne "" ? $::env(SCAN_ENABLE) : "scan_en"}]
set block [ord::get_db_block]

proc fail {message} {
    puts "scan enable: FAIL ($message)"
    exit 1
}

proc timing_pin {inst_name pin} {
    set name [string map {\\ {}} $inst_name]
    return [get_pins [string map {\[ \\[ \] \\]} $name/$pin]]
}

# Test enables
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        continue
    }
    if {[$inst findITerm SE] eq "NULL"} {
        fail "[$inst getName] ($master) has no SE pin"
    }
    dict lappend kinds $kind [timing_pin [$inst getName] SE]
}
foreach {kind label} {flop "scan flop (SDFH*)" gate "clock gate (ICG*)"} {
    if {![dict exists $kinds $kind]} {
        fail "no SE pin of a $label in [file tail $::env(DATABASE)]"
    }
}
set port [get_ports -quiet $port_name]
if {![llength $port]} {
    fail "no port $port_name"
}

# Shift constraints with scan_en free
# The shift SDC holds scan_en at 1 on the scan flops' SE pins, which leaves
# the branches of its tree to those pins untimed. We lift the case analysis
# so that scan_en's arrivals reach every SE pin.
read_mode_sdc shift
set_propagated_clock [all_clocks]
unset_case_analysis [dict get $kinds flop]
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
sta::worst_slack_cmd max

# Input delay as read
# OpenSTA has no query for a port's input delay, so we write the
# constraints out and read it back.
set sdc_copy [file tempfile sdc_path]
close $sdc_copy
write_sdc -no_timestamp $sdc_path
set delays {}
set channel [open $sdc_path]
foreach line [split [read $channel] \n] {
    if {![string match "set_input_delay *\\\[get_ports {$port_name}\\\]" $line]} continue
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min)} $line -> value clock side]} continue
    set reference [expr {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin] ? $pin : "port"}]
    dict set delays $side [list $value $clock $reference]
}
close $channel
file delete $sdc_path
foreach side {max min} {
    if {![dict exists $delays $side]} {
        fail "$port_name has no -$side input delay in the shift SDC"
    }
}
lassign [dict get $delays max] input_max clock_name reference
set input_min [lindex [dict get $delays min] 0]

# Latest arrival and worst slew per pin
set port_pin [sta::get_port_pin $port]
set rows {}
foreach {kind pins} $kinds {
    foreach pin $pins {
        set name [get_full_name $pin]
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        if {$path eq "NULL" || $path eq "" || [$path arrival] < -1e20} {
            fail "no arrival at $name"
        }
        set start [lindex [$path pins] end]
        if {$start ne $port_pin} {
            fail "the latest arrival at $name starts at [get_full_name $start], not at $port_name"
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
            fail "$name has no setup check"
        }
        set edge [expr {[$path edge] eq "^" ? "rise" : "fall"}]
        lappend rows [list [sta::time_sta_ui [$path arrival]] [get_property $pin slew_max] $kind $name $edge $pin]
    }
}
set port_path [sta::vertex_worst_arrival_path [lindex [$port_pin vertices] 0] max]
if {$port_path eq "NULL" || $port_path eq ""} {
    fail "no arrival at $port_name"
}
set launch [sta::time_sta_ui [$port_path arrival]]

# Worst setup and hold per kind
# A path end lives only until the next search, so we keep its figures.
proc worst_end {from to side} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || ![$end is_check]} {
        return ""
    }
    return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [$end target_clk]]
}
set summary {}
foreach {kind pins} $kinds {
    set kind_rows [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 $rows $kind]]
    set slews [lsort -real -decreasing -index 1 $kind_rows]
    set setup [worst_end $port $pins max]
    set hold [worst_end $port $pins min]
    if {$setup eq "" || $hold eq ""} {
        fail "no setup or hold check from $port_name at the ${kind}s"
    }
    dict set summary $kind [list [llength $pins] [lindex $kind_rows 0] [lindex $slews 0] \
        {*}[lrange $setup 0 1] {*}[lrange $hold 0 1]]
    if {$kind eq "flop"} {
        set capture [lindex $setup 2]
    }
}
set period [sta::time_sta_ui [$capture period]]

# Report
puts "scan enable $port_name in shift mode at SS, $wires"
puts [format "shift clock %s, period %.1f ps, capture clock at the flops" [get_name $capture] $period]
puts [format "input delay %.1f ps max, %.1f ps min, after %s at %s" $input_max $input_min $clock_name $reference]
puts [format "late arrival at the port %.1f ps" $launch]
puts ""
puts [format "%-12s %5s %9s %9s %7s %9s %8s" pins count arrival inside slew setup hold]
set failures 0
set worst_pins {}
dict for {kind figures} $summary {
    lassign $figures count latest slewest setup setup_pin hold hold_pin
    puts [format "%-12s %5d %9.1f %9.1f %7.1f %9.1f %8.1f" \
        [dict get {flop "scan flops" gate "clock gates"} $kind] $count [lindex $latest 0] \
        [expr {[lindex $latest 0] - $launch}] [lindex $slewest 1] $setup $hold]
    foreach {label slack pin} [list setup $setup $setup_pin hold $hold $hold_pin] {
        lappend worst_pins [format "  worst %s at the %s: %s" $label [dict get {flop "scan flops" gate "clock gates"} $kind] $pin]
        if {$slack < 0} {
            puts "FAIL: $label slack [format %.1f $slack] ps at $pin"
            incr failures
        }
    }
}
puts [join $worst_pins \n]
puts ""
puts "ten latest pins"
puts [format "%-52s %-5s %-4s %9s %7s %9s" pin kind edge arrival slew setup]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row arrival slew kind name edge pin
    set setup [worst_end $port $pin max]
    if {$setup eq ""} {
        fail "no setup check at $name"
    }
    puts [format "%-52s %-5s %-4s %9.1f %7.1f %9.1f" $name $kind $edge $arrival $slew [lindex $setup 0]]
}
puts ""
set worst [lindex [lsort -real -decreasing -index 0 $rows] 0]
set slewest [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts [format "latest arrival %.1f ps at %s, worst slew %.1f ps at %s" \
    [lindex $worst 0] [lindex $worst 3] [lindex $slewest 1] [lindex $slewest 3]]
if {$failures} {
    fail "$failures negative slacks"
}
puts "scan enable: pass"
