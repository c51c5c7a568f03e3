# Scan chains in the shift mode: every SI and scan_out timed against clk
source $::env(SETUP)

# Both corners
set ::env(CORNER) ""
load_stage $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"} {
    set ::clock_tree_built 1
}

# Constraints
# SHIFT_SDC names a file to read in place of the shift mode's, for trying the
# check on a bad one.
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    read_sdc $::env(SHIFT_SDC)
    set constraints [file tail $::env(SHIFT_SDC)]
} else {
    read_mode_sdc shift
    set constraints "shift mode"
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}

set block [ord::get_db_block]
set failures 0
set printed 0
proc fail {message} {
    incr ::failures
    if {[incr ::printed] <= 10} {
        puts "FAIL: $message"
    }
}

proc timing_pin {name} {
    return [get_pins [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
}

# Scan flops and scan outputs, from the database
set scan_inputs {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_inputs [timing_pin [$inst getName]/SI]
    }
}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend scan_outputs [get_ports [$bterm getName]]
    }
}
if {![llength $scan_inputs] || ![llength $scan_outputs]} {
    error "[llength $scan_inputs] scan flops and [llength $scan_outputs] scan_out ports in [file tail $::env(DATABASE)]"
}
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    error "no clock clk in the $constraints"
}

# Setup checks against clk
# One path end per endpoint; an endpoint without a setup check against clk
# is untimed, whatever else reaches it.
proc timed {pins} {
    set found {}
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
        if {([$end is_check] || [$end is_output_delay]) && [get_name [$end target_clk]] eq "clk"} {
            dict set found [get_full_name [[$end path] pin]] 1
        }
    }
    return $found
}

set timed_inputs [timed $scan_inputs]
foreach pin $scan_inputs {
    if {![dict exists $timed_inputs [get_full_name $pin]]} {
        fail "[get_full_name $pin] has no setup check against clk"
    }
}
set timed_outputs [timed $scan_outputs]
foreach port $scan_outputs {
    if {![dict exists $timed_outputs [get_full_name $port]]} {
        fail "[get_full_name $port] has no setup check against clk"
    }
}

# Worst slack per corner
proc worst {side corner {pins {}}} {
    set options [list -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $pins]} {
        lappend options -to $pins
    }
    set worst ""
    foreach end [find_timing_paths {*}$options] {
        if {![$end is_check] && ![$end is_output_delay]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [[$end path] pin]]]
        }
    }
    if {$worst eq ""} {
        return [list "--" "no check"]
    }
    return [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]
}

puts "scan chains in the $constraints, [file tail $::env(DATABASE)], $wires"
puts [format "scan flops %d, SI timed %d, scan_out ports %d, timed %d" \
    [llength $scan_inputs] [dict size $timed_inputs] [llength $scan_outputs] [dict size $timed_outputs]]
puts ""
puts [format "%-8s %-10s %9s %9s  %s" corner endpoints setup hold "worst setup, worst hold"]
foreach name {ss ff} {
    foreach {label pins} [list "SI" $scan_inputs "scan_out" $scan_outputs "all" {}] {
        lassign [worst max $name $pins] setup setup_pin
        lassign [worst min $name $pins] hold hold_pin
        puts [format "%-8s %-10s %9s %9s  %s, %s" $name $label $setup $hold $setup_pin $hold_pin]
    }
}
puts "slack in ps"

if {$failures} {
    set untimed_inputs [expr {[llength $scan_inputs] - [dict size $timed_inputs]}]
    set untimed_outputs [expr {[llength $scan_outputs] - [dict size $timed_outputs]}]
    error "SCAN TIMING FAIL: $untimed_inputs SI pins and $untimed_outputs scan_out ports untimed in the $constraints"
}
puts "SCAN TIMING PASS: every SI pin and scan_out port is timed in the $constraints"
