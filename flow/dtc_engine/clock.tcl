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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -balance_levels -apply_ndr none

foreach entry $sram_clocks {
    lassign $entry iterm net
    $iterm connect $net
}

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
