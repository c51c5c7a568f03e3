# Scan chains stitched by location
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_1_place.odb

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "[$inst getName]/CLK is not connected"
        }
        lappend flops [list $inst $x $y [$clock_net getName]]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# Chain order
# The flops are cut into equal vertical stripes, one chain each, west to
# east. Within a stripe a chain visits the flops clock net by clock net:
# first the registers on the free clock, then those behind each clock gate,
# the next gate being the one with a flop nearest to where the chain stands,
# and within a net always the nearest flop next. A link that stays on one
# clock net sees the balanced skew of one gate's leaves; the step from the
# free clock to a gated one launches late and captures early, which is the
# safe way round for hold. Gated registers arrive earlier than free ones
# (run r3), so a step from gated to free never happens.
#
# Each chain starts at the free register nearest its scan_in pin. In r8 the
# chains started at their stripe's south-west corner, and chain 4's first
# flop, 85 ps late on the tree, failed hold from its port by 20.8 ps.
proc distance {a x y} {
    expr {abs([lindex $a 1] - $x) + abs([lindex $a 2] - $y)}
}

proc nearest {members x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach member $members {
        set d [distance $member $x $y]
        if {$best < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return [list $best $best_distance]
}

# Orders one stripe, starting next to its scan_in pin
proc order_stripe {stripe free_net x y} {
    set groups [dict create]
    foreach entry $stripe {
        dict lappend groups [lindex $entry 3] $entry
    }
    set order {}
    set crossings 0
    while {[dict size $groups]} {
        # Next clock net: the free clock first, then the nearest gated one
        if {[dict exists $groups $free_net]} {
            set net $free_net
        } else {
            set net ""
            set net_distance 0
            dict for {name members} $groups {
                set d [lindex [nearest $members $x $y] 1]
                if {$net eq "" || $d < $net_distance} {
                    set net $name
                    set net_distance $d
                }
            }
        }
        set members [dict get $groups $net]
        dict unset groups $net
        if {[llength $order]} {
            incr crossings
        }
        while {[llength $members]} {
            set index [lindex [nearest $members $x $y] 0]
            set entry [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend order $entry
            set x [lindex $entry 1]
            set y [lindex $entry 2]
        }
    }
    return [list $order $crossings]
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clk port net"
}
set free_net [[$clock_port getNet] getName]

set flops [lsort -integer -index 1 $flops]
set chains {}
set total_crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        error "scan_in\[$chain\] is missing"
    }
    set pin [$input getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lassign [order_stripe [lrange $flops $first $last] $free_net $pin_x $pin_y] order crossings
    lappend chains $order
    lappend chain_crossings $crossings
    incr total_crossings $crossings
}
puts "clock net changes along the chains: $total_crossings"

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# Stitch
# SDFH has only QN, so every stage inverts the shifted bit; the chain file
# gives each chain's length, and a chain of odd length returns scan_in
# inverted.
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in\[$chain\]"]
        $input connect $net
    }

    puts $report "chain $chain length [llength [lindex $chains $chain]] inverting [expr {[llength [lindex $chains $chain]] % 2}] clock_net_changes [lindex $chain_crossings $chain]"
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] SI is already connected"
        }
        $scan_input connect $net
        puts $report "  [$inst getName]"
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [new_net "scan_link_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }

    # scan_out is tied low in the RTL; its tie is cut off and the port
    # takes the last flop of the chain. Synthesis may have shared that tie
    # with other constant inputs, and a tie net that stays keeps the port's
    # name, which a written netlist would join to the port again. It is
    # renamed.
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        set destroyed 0
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIELO* [[$driver getMaster] getName]] && [$iterm isOutputSignal]} {
                if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $tied
                    set destroyed 1
                }
                break
            }
        }
        if {!$destroyed} {
            $tied rename "scan_out_tie_$chain"
        }
    }
    $output connect $net
}
close $report
puts "stitched $count flops into $scan_chains chains"

save_stage $::env(BUILD_DIR)/3_2_stitch.odb
