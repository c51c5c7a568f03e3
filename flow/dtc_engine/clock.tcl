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

# No tree below the gates
# The tree builder would give each gated net a root buffer and two BUFx24
# below it (1,382 BUFx24 in r12, a quarter of the clock power), and clock
# the gate well ahead of its registers. Its nets are skipped instead, so
# each gate sits at the level of a leaf buffer and drives its registers
# itself. The gates start at ICGx4 and are sized after the tree is built.
set gate_start [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && ![[[$iterm getInst] getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers} {
        lappend gated_nets [$net getName]
        $inst swapMaster $gate_start
    }
}
set_cts_config -skip_nets $gated_nets
puts "gated nets left to their gates: [llength $gated_nets]"

# Leaf clusters
# The automatic clustering took 30 registers over 50 um a leaf, and gated
# branches as many as the buffer could drive. A gated leaf of 16 registers
# over 26 by 19 um with 100 um of wire on M2 to M5 reached 123.8 ps of
# slew at TT in r8. Smaller leaves keep the last wire short. The gates'
# clock pins, which the tree builder puts on a tree of their own, go 8 to a
# leaf: in 16s that tree stopped a level short of the registers' tree, with
# up to 17 leaves on a last net of about 100 um (trial r13a).
# Spare flip-flops lose dont_touch for the tree builder alone: it stops on a
# dont_touch register (ODB-0370) even with the clock pin tied off.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -macro_clustering_size $clock_gate_leaf_size -macro_clustering_max_diameter $clock_leaf_diameter \
    -apply_ndr none

foreach entry $sram_clocks {
    lassign $entry iterm net
    $iterm connect $net
}
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# Sinks left on the trunk
# The clustering leaves a lone register or gate far from the others on a
# trunk net. In r11 reset_n_q_reg, placed beside the rst_n pin, hung 77 um
# from a trunk buffer and reached 60.5 ps of clock slew at TT against 60.
# Each register or gate clock pin on a net that also drives clock buffers
# gets a leaf buffer of its own beside it, so that a long wire is driven by
# the trunk and the sink by a short one, one level down like its
# neighbours.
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
    set sinks {}
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]]} {
            incr stages
            continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]
        lappend sinks [list $iterm $x $y $distance]
    }
    if {$stages == 0} continue
    foreach entry $sinks {
        lassign $entry iterm x y distance
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set name "clkleaf_trunk_$trunk_leaves"
        set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}]]
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [string map {\[ \\[ \] \\]} $pin]] \
            -location $location -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the net name
        set leaf_net [$iterm getNet]
        $leaf_net setSigType CLOCK
        puts [format "trunk leaf %s on %s for %s, %.1f um from %s" $name \
            [$leaf_net getName] $pin $distance [[$driver getInst] getName]]
        incr trunk_leaves
    }
}
puts "sinks given a leaf off the trunk: $trunk_leaves"

# Constraints again, now against the built tree
# Port delays count from the mean clock arrival at the registers, which only
# exists once the tree does.
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "clock tree, as built"
report_checks -path_delay max -format full_clock_expanded -digits 1
source $block_dir/clock_balance.tcl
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
