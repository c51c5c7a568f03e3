# Post-route ECO that adds and resizes cells, with an incremental reroute
source $::env(SETUP)
source flow/eco_route.tcl
load_stage $::env(BUILD_DIR)/5_3_eco.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted wires
# The Vt swaps of flow/eco.tcl keep every wire, so the SPEF of the routed
# database still describes this one. Placement estimates are made first:
# the resizer estimates each net it changes again from that source, while
# every other net keeps its extracted parasitics (hence EST-0027).
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}

# Slew report
# The margin of flow/eco.tcl applies: pins are repaired to
# eco_slew_margin_pct under the kit's limit.
set slew_margin_ps [expr {$slew_limit_ps * (1 - $eco_slew_margin_pct / 100.0)}]
set_max_transition $slew_margin_ps [current_design]
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc report_slews {label} {
    global slew_limit_ps
    set pins [slew_violators]
    set over_limit 0
    set worst 0
    foreach name $pins {
        set slew [expr {[get_property [get_pins $name] slew_max]}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit_ps} {
            incr over_limit
        }
        puts [format "slew %s: %-40s %6.1f ps" $label $name $slew]
    }
    puts [format "slew %s: %d pins over the margin, %d over the limit, worst %.1f ps" $label [llength $pins] $over_limit $worst]
    return [llength $pins]
}
proc report_timing_state {label} {
    report_stage $label
    report_worst_slack -min -digits 1
}
report_timing_state "before, extracted"
set slew_pins_before [report_slews before]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Cells and nets before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
}

if {!$slew_pins_before && $setup_before >= 0 && $hold_before >= 0} {
    puts "nothing to repair: no pin over the slew margin, setup and hold met"
    save_stage $::env(BUILD_DIR)/5_4_eco_cells.odb
    exit
}

# Repair
# The router's incremental mode starts from the guides saved with the
# routed database and follows every net the repair touches.
global_route -start_incremental

# A tie for each load
# Synthesis maps every constant to one tie cell of each kind (hilomap
# -singleton). In r25 the low tie, placed by the scan_out ports that it drove
# before the stitch, fed 42 inputs of the union engine up to 170 um away at
# 619 ps of slew, which the resizer does not repair on a tie net. Each load of
# a tie that is not a spare's gets a tie of its own, placed on it and
# legalized with the other new cells.
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^TIE(LO|HI)x} [[$inst getMaster] getName] -> kind] && ![$inst isDoNotTouch]} {
        lappend ties $inst [dict get {LO L HI H} $kind]
    }
}
set tie_count 0
foreach {tie pin} $ties {
    set output [$tie findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $loads] + [llength [$net getBTerms]] <= 1} continue
    foreach load $loads {
        incr tie_count
        set local [odb::dbInst_create $block [$tie getMaster] "eco_tie_$tie_count"]
        $local setLocation {*}[[$load getInst] getLocation]
        $local setPlacementStatus PLACED
        set local_net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
        $load disconnect
        $load connect $local_net
        [$local findITerm $pin] connect $local_net
    }
    if {![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "ties: $tie_count loads given a tie of their own"
# Legalized against its neighbours, one tie took the M2 track of a
# neighbour's pin access, and the router kept that short in every attempt.
# A free site on either side leaves both pins their access.
if {$tie_count} {
    set_placement_padding -instances [get_cells eco_tie_*] -left 1 -right 1
}
# New nets leave the parasitics inconsistent (EST-0104), so the estimates and
# the extraction are read again as at the start.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}

repair_design -slew_margin 0 -cap_margin 0
report_timing_state "after slew and load repair, extracted and estimated"

if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -repair_tns 0
    report_timing_state "after setup repair"
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold
    report_timing_state "after hold repair"
}

# Changed cells
# A Vt swap keeps outline and pins, so its nets keep their wires. Any other
# change of master, or a new cell, lets the cell move and its nets be routed
# again.
proc vt_base {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
    return $base
}
set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        lappend added $inst
        continue
    }
    set old [lindex [dict get $insts_before $name] 0]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[vt_base $old] eq [vt_base $new]} {
        lappend swapped $inst
    } else {
        lappend resized $inst
    }
}
set removed {}
dict for {name entry} $insts_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "repair: [llength $added] cells added, [llength $resized] resized, [llength $swapped] Vt swaps, [llength $removed] removed"
foreach inst [concat $resized $swapped] {
    if {[$inst isDoNotTouch]} {
        error "repair changed [$inst getName], which is dont_touch"
    }
}

# Legalization of the changed cells only
# Every other placed cell is LOCKED around detailed_placement, so that the
# placer moves nothing whose wires are kept, and PLACED again after it.
set movable [concat $added $resized $swapped]
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $insts_before $name] 1]} {
        lappend moved $inst
    }
}
if {[llength $moved] > [llength $resized] + [llength $swapped]} {
    error "detailed_placement moved [llength $moved] cells, more than were changed"
}

# Change log
proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [format "(%.3f %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
    return [join $nets " "]
}
foreach inst $added {
    puts "added [$inst getName] [[$inst getMaster] getName] at [location $inst] [inst_nets $inst]"
}
foreach inst [concat $resized $swapped] {
    set old [lindex [dict get $insts_before [$inst getName]] 0]
    puts "resized [$inst getName] $old -> [[$inst getMaster] getName] at [location $inst] [inst_nets $inst]"
}
foreach name $removed {
    puts "removed $name"
}
foreach inst $moved {
    puts "moved [$inst getName] to [location $inst]"
}

# Nets to route again
# A net is routed again when its pins changed, when it is new, or when one of
# its cells moved or changed its pins; its old wires are destroyed, since the
# detailed router keeps any wire it finds.
set touched {}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set touched $name 1
    }
}
route_changed_nets touched eco_cells

# Timing after the route
# The changed nets are read on placement estimates, every other net on its
# extraction; the stage's extraction gives the real figures.
report_timing_state "after the ECO, extracted and estimated"
report_slews after
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
save_stage $::env(BUILD_DIR)/5_4_eco_cells.odb
