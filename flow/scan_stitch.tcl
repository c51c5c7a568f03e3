# Scan chains stitched by location
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_1_place.odb

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# Chain order
# The flops are cut into equal vertical stripes, one chain each, west to
# east. A chain runs north through the west half of its stripe and back
# south through the east half, so both of its ends lie near the south edge
# with the scan pins.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [concat $up $down]
}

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

    puts $report "chain $chain length [llength [lindex $chains $chain]] inverting [expr {[llength [lindex $chains $chain]] % 2}]"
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
