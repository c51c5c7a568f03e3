# Clock tree balance by leaf driver size
# Sourced by clock.tcl once the tree stands and the constraints are read.

proc pin_of {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Drivers of clock nets whose loads are all of one kind: "gates" (clock
# pins of clock gates) or "registers" (SRAM clock pins among them). The
# tree builder's dummy loads are left out. Each entry: instance, family,
# pins.
proc clock_drivers {block kind} {
    set drivers {}
    foreach net [$block getNets] {
        set driver NULL
        set pins {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            set gate [string match ICG* [$master getName]]
            if {[string match clkload* [[$iterm getInst] getName]]} continue
            if {$kind eq "gates" && $gate && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [pin_of $iterm]
            } elseif {$kind eq "registers" && !$gate && ([$master isBlock] || [$master isSequential])} {
                lappend pins [pin_of $iterm]
            } else {
                incr other
            }
        }
        if {$driver eq "NULL" || $other || ![llength $pins]} continue
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set family gate
        } elseif {[string match BUF* $name] && [$net getSigType] eq "CLOCK"} {
            set family buffer
        } else {
            continue
        }
        lappend drivers [list $inst $family $pins]
    }
    return $drivers
}

proc pin_figures {pins} {
    set arrivals {}
    set slew 0
    foreach name $pins {
        set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            error "no clock arrival at $name"
        }
        lappend arrivals $arrival
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] $slew $arrivals]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc set_size {inst size} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "cannot size [$inst getName] to $size"
    }
}

# Each driver is timed at every size of its family, all drivers of a pass
# at the same size. The target is the median arrival of all their pins at
# the sizes they came with. Each driver then takes the smallest size whose
# median lies within a picosecond of the nearest to the target, among
# those under the slew limit.
proc balance_drivers {label drivers sizes slew_limit} {
    set passes 0
    foreach family [dict keys $sizes] {
        set passes [expr {max($passes, [llength [dict get $sizes $family]])}]
    }
    sta::worst_slack_cmd max
    set start {}
    foreach driver $drivers {
        lappend start [[[lindex $driver 0] getMaster] getName]
        lappend all {*}[lindex [pin_figures [lindex $driver 2]] 2]
    }
    set target [median $all]

    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach driver $drivers {
            lassign $driver inst family
            set list [dict get $sizes $family]
            set_size $inst [lindex $list [expr {min($pass, [llength $list] - 1)}]]
        }
        sta::worst_slack_cmd max
        set index 0
        foreach driver $drivers {
            set figures($index,$pass) [lrange [pin_figures [lindex $driver 2]] 0 1]
            incr index
        }
    }

    set index 0
    set before {}
    set after {}
    foreach driver $drivers {
        lassign $driver inst family
        set list [dict get $sizes $family]
        set best ""
        for {set pass 0} {$pass < [llength $list]} {incr pass} {
            lassign $figures($index,$pass) arrival slew
            if {$slew > $slew_limit} continue
            set distance [expr {abs($arrival - $target)}]
            if {$best eq "" || $distance < [lindex $best 1] - 1.0} {
                set best [list $pass $distance]
            }
        }
        if {$best eq ""} {
            set best [list [expr {[llength $list] - 1}] 0]
        }
        set size [lindex $list [lindex $best 0]]
        set_size $inst $size
        dict incr count $size
        incr index
    }
    puts [format "%s: %d drivers, target %.1f ps" $label [llength $drivers] $target]
    dict for {size number} $count {
        puts "  $size $number"
    }
    detailed_placement
    estimate_parasitics -placement
}

proc arrival_range {drivers} {
    sta::worst_slack_cmd max
    set all {}
    foreach driver $drivers {
        lappend all {*}[lindex [pin_figures [lindex $driver 2]] 2]
    }
    set sorted [lsort -real $all]
    return [list [lindex $sorted 0] [median $sorted] [lindex $sorted end]]
}

set leaf_sizes [dict create gate $clock_gate_sizes buffer $clock_leaf_sizes]

# Gate clock pins
# The leaf buffers of the gates' own tree are sized first, so that the
# gates are clocked alike.
set gate_leaves [clock_drivers $block gates]
balance_drivers "gate clock leaves" $gate_leaves [dict create buffer $clock_leaf_sizes] $clock_leaf_slew_ps

# Free tree against the gated one
# The gated registers sit one gate below the leaves of the gates' tree, the
# free ones one buffer below theirs, and the two trees come out of the tree
# builder with about the same latency, so the free registers are early by
# about a gate's delay. Buffers go in at the root of the free tree, one at
# a time, while each brings the two medians closer.
set gated {}
set free {}
foreach driver [clock_drivers $block registers] {
    if {[lindex $driver 1] eq "gate"} {
        lappend gated $driver
    } else {
        lappend free $driver
    }
}
set free_root [$block findNet clk_regs]
if {$free_root eq "NULL"} {
    error "the tree builder made no register tree root clk_regs"
}
set free_root_load NULL
foreach iterm [$free_root getITerms] {
    if {[$iterm isInputSignal]} {
        set free_root_load $iterm
    }
}
set offset [expr {[lindex [arrival_range $gated] 1] - [lindex [arrival_range $free] 1]}]
puts [format "free registers early by %.1f ps" $offset]
set root_delays 0
while {$offset > 0} {
    set name "clkdelay_regs_$root_delays"
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [pin_of $free_root_load]] \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to both names
    set inserted [[$free_root_load getNet] getFirstDriverInst]
    [[$inserted findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set next [expr {[lindex [arrival_range $gated] 1] - [lindex [arrival_range $free] 1]}]
    if {abs($next) >= abs($offset)} {
        set input_net [[$inserted findITerm A] getNet]
        set output_net [[$inserted findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {$iterm ne [$inserted findITerm Y]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inserted
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        break
    }
    set offset $next
    incr root_delays
    puts [format "root delay %s: free registers early by %.1f ps" [$inserted getName] $offset]
}
puts "buffers at the root of the free tree: $root_delays"

# Register leaves
set register_leaves [concat $gated $free]
balance_drivers "register leaves" $register_leaves $leaf_sizes $clock_leaf_slew_ps
lassign [arrival_range $register_leaves] first middle last
puts [format "register clock arrival at SS: %.1f to %.1f ps, median %.1f, spread %.1f" $first $last $middle [expr {$last - $first}]]
