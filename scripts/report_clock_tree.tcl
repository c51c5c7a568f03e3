# Clock tree report: insertion delay and spread of the clock arrival at every
# kind of sink, at both corners
#
# Sinks are the free registers (clocked from clk through buffers only), the
# gated registers (behind a clock gate), the clock gates' own CLK pins and the
# SRAMs' rclk and wclk. Arrivals are rise, late and early, with derates and
# propagated clocks, on the SPEF given (SPEF=...) or on placement estimates.
#
# Fails when the database has no clock tree (a sink hangs on the clk port
# net itself), when a register or SRAM clock pin has no clock arrival, or
# when the registers' late arrivals at SS spread over more than
# MAX_SPREAD_PS (default 100).
source $::env(SETUP)
load_stage $::env(DATABASE)
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_wire_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
set max_spread [expr {[info exists ::env(MAX_SPREAD_PS)] ? $::env(MAX_SPREAD_PS) : 100}]

set block [ord::get_db_block]
set failures 0
set printed 0
proc fail {message} {
    incr ::failures
    if {[incr ::printed] <= 10} {
        puts "FAIL: $message"
    }
}

# The first clock gate or port met walking back through buffers and
# inverters from a clock pin: gate, port or none
source [file join [file dirname [info script]] clock_walk.tcl]
proc clock_source {iterm} {
    set found [clock_gate_of $iterm]
    return [expr {$found in {port none} ? $found : "gate"}]
}

# Rise arrivals of a clock pin, late and early, per corner, in ps
proc pin_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} continue
                if {$mark ne "^"} continue
                set time [expr {[$path arrival] * 1e12}]
                set key $corner,$side
                if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    return $found
}

proc stats {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    set median [lindex $sorted [expr {int(0.5 * ($count - 1))}]]
    return [list $count [lindex $sorted 0] $median $mean [lindex $sorted end]]
}

# Sink pins by instance and pin name
proc sink_pin {inst pin} {
    set name [string map {\\ {}} [$inst getName]]
    set found [get_pins -quiet [string map {\[ \\[ \] \\]} $name/$pin]]
    if {[llength $found] != 1} {
        error "no pin $name/$pin in the timing graph"
    }
    return $found
}

# Sinks by kind
set pins_of {free {} gated {} gate {} sram {}}
set tree_cells 0
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set inst_name [$inst getName]
    if {[string match ICG* $name]} {
        dict lappend pins_of gate [sink_pin $inst CLK]
        continue
    }
    if {[$master isBlock]} {
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq $port_net} {
                fail "$inst_name/$pin hangs on the clk port net"
            }
            dict lappend pins_of sram [sink_pin $inst $pin]
        }
        continue
    }
    if {![$master isSequential]} continue

    # Spare flip-flops have their clock pin tied off
    if {[string match spare_* $inst_name] && [$inst isDoNotTouch]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    if {[$clock_pin getNet] eq $port_net} {
        fail "$inst_name/CLK hangs on the clk port net: no clock tree"
        continue
    }
    set kind [dict get {gate gated port free none unclocked} [clock_source $clock_pin]]
    if {$kind eq "unclocked"} {
        fail "$inst_name/CLK has no clock source"
        continue
    }
    dict lappend pins_of $kind [sink_pin $inst CLK]
}
foreach term [$port_net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        incr tree_cells
    }
}
if {!$tree_cells} {
    fail "no buffer on the clk port net: no clock tree"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "clock arrival at the sinks, rise, ps, with derates, propagated, on $wires"
puts [format "%-6s %-6s %-5s %6s %8s %8s %8s %8s %8s" kind corner side count min median mean max spread]
set register_late {}
dict for {kind pins} $pins_of {
    set arrivals {}
    foreach pin $pins {
        set found [pin_arrivals $pin]
        if {![dict size $found] && $kind ne "gate"} {
            fail "[get_full_name $pin] has no clock arrival"
            continue
        }
        dict for {key time} $found {
            dict lappend arrivals $key $time
            if {$key eq "ss,max" && ($kind eq "free" || $kind eq "gated")} {
                lappend register_late $time
            }
        }
    }
    foreach corner {ss ff} {
        foreach side {max min} {
            if {![dict exists $arrivals $corner,$side]} continue
            lassign [stats [dict get $arrivals $corner,$side]] count low median mean high
            puts [format "%-6s %-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $kind $corner $side $count $low $median $mean $high [expr {$high - $low}]]
        }
    }
}

if {[llength $register_late]} {
    lassign [stats $register_late] count low median mean high
    set spread [expr {$high - $low}]
    puts [format "registers at SS, late: insertion delay %.1f ps (median), spread %.1f ps over %d registers" $median $spread $count]
    if {$spread > $max_spread} {
        fail [format "registers' late arrivals at SS spread over %.1f ps, above %s" $spread $max_spread]
    }
} else {
    fail "no register has a clock arrival"
}

if {$failures} {
    puts "clock tree: FAIL ($failures failures, the first 10 printed)"
    exit 1
}
puts "clock tree: pass"
