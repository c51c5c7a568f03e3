# Clock tree
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_4_place.odb
read_mode_sdc flow
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SRAM clock gates in LVT
# The RTL names the kit's RVT clock gate for the four SRAM clocks. In run r3
# it took 81 ps, so the SRAMs were clocked 26 ps after the registers and
# their inputs, which hold 50 ps, failed hold by up to 44 ps. The LVT gate of
# the same footprint takes its place before the tree is built.
set gate_lvt [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        if {![$inst swapMaster $gate_lvt]} {
            error "cannot swap [$inst getName] to ICGx1_ASAP7_75t_L"
        }
        incr swapped
    }
}
puts "SRAM clock gates swapped to LVT: $swapped"

# Clock gates cloned by region
# Seven labeler gates drive 72 to 716 registers each, spread over up to
# 206 um of the die (r7). The tree below such a gate is three or four
# levels deep, so the gate is clocked some 200 ps before its registers and
# its enable loses that time, and the gated and free branches end up
# balanced only by delay buffers. Each gate with more than
# clock_gate_max_sinks registers is split: its registers are cut in halves
# across the longer side of their box until each group is small enough,
# and every group but the first gets its own copy of the gate, on the same
# clock, enable and test enable. Each gate goes to the centre of its group.
proc sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [sink_groups [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $gate} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $clock_gate_max_sinks} continue
    set index 0
    foreach group [sink_groups $sinks $clock_gate_max_sinks] {
        if {$index == 0} {
            set driver $gate
        } else {
            set name "[$gate getName]_clone$index"
            set driver [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$driver findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$driver findITerm GCLK] connect $net
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            if {$index > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $driver setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates cloned: $clones"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their rclk and wclk pins are taken off the gated
# nets here and put back once the register tree stands, so that each SRAM is
# clocked by its own clock gate, a sink of the register tree.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
    }
}

# Leaf clusters
# The automatic clustering took 30 registers over 50 um a leaf, and gated
# branches as many as the buffer could drive. A gated leaf of 16 registers
# over 26 by 19 um with 100 um of wire on M2 to M5 reached 123.8 ps of
# slew at TT in r8. Smaller leaves keep the last wire short.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_diameter -apply_ndr none

foreach entry $sram_clocks {
    lassign $entry iterm net
    $iterm connect $net
}

# Registers left on the trunk
# The clustering leaves a lone register far from the others on a trunk net.
# In r11 reset_n_q_reg, placed beside the rst_n pin, hung 77 um from a trunk
# buffer and reached 60.5 ps of clock slew at TT against 60. Each register
# clock pin on a net that also drives clock buffers or gates, and that lies
# farther than a leaf's diameter from the net's driver, gets a leaf buffer
# of its own beside it, so that the long wire is driven by the trunk and the
# register by a short one.
proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set trunk_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver_of $net]
    if {$driver eq "NULL"} continue
    set stages 0
    set far {}
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            incr stages
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $clock_leaf_diameter} {
            lappend far [list $iterm $x $y $distance]
        }
    }
    if {$stages == 0} continue
    foreach entry $far {
        lassign $entry iterm x y distance
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set name "clkleaf_trunk_$trunk_leaves"
        set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}]]
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] \
            -location $location -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the net name
        set leaf_net [$iterm getNet]
        $leaf_net setSigType CLOCK
        puts [format "trunk leaf %s on %s for %s, %.1f um from %s" $name \
            [$leaf_net getName] $pin $distance [[$driver getInst] getName]]
        incr trunk_leaves
    }
}
puts "registers given a leaf off the trunk: $trunk_leaves"

# Constraints again, now against the built tree
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree does.
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage "clock tree"

repair_timing -setup -repair_tns 0 -max_utilization 72
# Hold is repaired again on global-route wires, so the margin here only
# covers what the estimate misses on the clock-tree wires.
repair_timing -hold -hold_margin 5 -max_utilization 72
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage "after clock tree repair"
report_worst_slack -min -digits 1
save_stage $::env(BUILD_DIR)/4_cts.odb
