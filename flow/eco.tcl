# Timing ECO on the routed database
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Extracted wires
# The SPEF comes from a session of its own (flow/extract.tcl):
# extract_parasitics drops the router's patches from the database, and the
# database saved here must keep them. It is read for each corner on its own:
# read once, the fast corner's hold came out a few ps off.
proc read_wires_and_report {stage} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
    }
    report_stage $stage
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
read_wires_and_report "routed, extracted"

# Places and masters before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair by Vt swap
# A Vt swap keeps the cell's outline and pins, so the routed wires stay as
# they are and the database needs no new route. Repairs that add or move
# cells need the nets they touch routed again, and on this database that
# failed in every form tried in r7:
#  * repair_timing builds a buffered net's tree from its global route, and
#    with the routes rebuilt from the routed guides it stopped with RSZ-0074
#    on nets whose route reached one of their ten pins (_61148_, _24423_);
#  * without the router's incremental mode, repair_timing crashed in the
#    router (signal 11) on its first change;
#  * with sizing, pin swaps and Vt swaps, setup was met (+1.1 ps on
#    global-route estimates) and hold took one buffer, but the detailed
#    router, given the 299 touched nets without wires, reported 2 to 4
#    million violations in its first pass;
#  * repair_timing limited to Vt swaps reached -34.9 ps, after which the
#    database read as having unrouted nets.
# The swap is therefore this script's own: each round takes the failing
# setup paths on the extracted wires and swaps every LVT cell of their data
# paths (launch register to endpoint, clock tree and registers left out) to
# its SLVT twin.
proc data_path_insts {path_end} {
    set insts {}
    # The path's pins run from the endpoint back to the launch register and
    # on through the clock tree; the first is the endpoint's own.
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} break
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]]} break
        lappend insts $inst
    }
    return [lsort -unique $insts]
}
# Repair also places RVT cells, such as the BUFx24 that drove 95 clock gate
# test enables in r13 at 326 ps of slew, so both LVT and RVT cells have an
# SLVT twin.
proc slvt_twin {master} {
    global dont_use_cells
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} {
        return NULL
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return NULL
        }
    }
    return [[ord::get_db] findMaster $name]
}
# Clock slew by Vt swap
# Sign-off holds register clock pins to 60 ps of slew at TT, a corner the
# flow does not load. In r9 a lone register near the south edge hung on a
# trunk net 78 um from its buffer and read 62.0 ps at TT, 70.0 ps at SS. A
# clock net whose register pins exceed clock_slew_limit_ss_ps at SS gets an
# SLVT driver; the timing after it is read with the new clock arrivals.
set swapped_total 0
set flop_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
        lappend flop_clock_pins $pin
    }
}
set clock_drivers {}
foreach pin $flop_clock_pins {
    if {[get_property $pin slew_max] <= $clock_slew_limit_ss_ps} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend clock_drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
}
set swapped_now 0
foreach inst [lsort -unique $clock_drivers] {
    if {[$inst isDoNotTouch]} continue
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped_now
}
incr swapped_total $swapped_now
set worst 0
foreach pin $flop_clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock slew: %d drivers to SLVT, worst register clock slew at SS now %.1f ps" $swapped_now $worst]

for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {![llength $ends]} break
    set worst [expr {[[lindex $ends 0] slack] * 1e12}]
    set swapped_now 0
    foreach path_end $ends {
        foreach inst [data_path_insts $path_end] {
            if {[$inst isDoNotTouch]} continue
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped_now
        }
    }
    puts [format "Vt swap round %d: %d failing endpoints, worst %.1f ps, %d cells to SLVT" $round [llength $ends] $worst $swapped_now]
    incr swapped_total $swapped_now
    if {!$swapped_now} break
}

# Hold by Vt swap
# A hold miss left on the routed wires is mended the other way round: the
# LVT and SLVT cells of the failing path's data path go one flavour slower
# (SLVT to LVT, LVT to RVT), one at a time, and a swap after which setup
# fails anywhere is taken back.
proc slower_twin {master} {
    global dont_use_cells
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
        return NULL
    }
    if {[string match SDFH* $twin]} {
        return [[ord::get_db] findMaster $twin]
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $twin]} {
            return NULL
        }
    }
    return [[ord::get_db] findMaster $twin]
}
# A scan link that runs from one flop's output straight into the next has
# no cell between them, and there the launching flop itself goes slower.
proc launch_register {path_end} {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} break
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            return [list $inst]
        }
    }
    return {}
}
proc hold_slack {pin} {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "no hold path to [get_full_name $pin]"
    }
    return [$path_end slack]
}
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
for {set round 1} {$round <= 5} {incr round} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        lappend failing [list [$path_end pin] [concat [data_path_insts $path_end] [launch_register $path_end]] [$path_end slack]]
    }
    if {![llength $failing]} break
    set worst [expr {[lindex $failing 0 2] * 1e12}]
    set swapped_now 0
    set taken_back 0
    foreach entry $failing {
        lassign $entry pin insts
        foreach inst $insts {
            if {[hold_slack $pin] >= 0} break
            if {[$inst isDoNotTouch]} continue
            set old [$inst getMaster]
            set twin [slower_twin $old]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            if {[sta::worst_slack_cmd max] < $setup_floor} {
                $inst swapMaster $old
                incr taken_back
                continue
            }
            incr swapped_now
        }
    }
    puts [format "hold swap round %d: %d failing endpoints, worst %.1f ps, %d cells slower, %d taken back" $round [llength $failing] $worst $swapped_now $taken_back]
    incr swapped_total $swapped_now
    if {!$swapped_now} break
}

# Slew
# The drivers of nets whose pins are over the slew limit on the extracted
# wires (236 pins at SS in r7's first sign-off, up to 59 ps over) go to
# SLVT as well, registers and clock cells aside: the nets cannot be buffered
# here, and the faster flavour drives the same wires with sharper edges.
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
# The rounds work to eco_slew_margin_pct under the kit's limit, so that a
# later metal change on a repaired net does not put it over again.
set_max_transition [expr {$slew_limit_ps * (1 - $eco_slew_margin_pct / 100.0)}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    set drivers {}
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [get_cells -quiet -of_objects $driver]
                if {$cell eq ""} continue
                lappend drivers [sta::sta_to_db_inst $cell]
            }
        }
    }
    set swapped_now 0
    foreach inst [lsort -unique $drivers] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} $master] || [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped_now
    }
    puts "slew round $round: [llength $pins] pins over the limit, $swapped_now drivers to SLVT"
    incr swapped_total $swapped_now
    if {!$swapped_now} break
}
puts "pins over the slew margin after the swaps: [llength [slew_violators]]"
set_max_transition $slew_limit_ps [current_design]
puts "pins over the slew limit after the swaps: [llength [slew_violators]]"

# Nothing but the flavour may have changed: every cell is where it was, no
# cell came or went, and each new master is the old one in another flavour,
# of the same size.
set swapped 0
set wrong 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "ECO: new cell $name"
        incr wrong
        continue
    }
    lassign [dict get $before $name] master location orient
    set new [$inst getMaster]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "ECO: $name moved"
        incr wrong
    }
    if {[$new getName] eq $master} continue
    if {[$inst isDoNotTouch]} {
        puts "ECO: $name is dont_touch and changed to [$new getName]"
        incr wrong
    }
    set old [[ord::get_db] findMaster $master]
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_base
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        puts "ECO: $name changed from $master to [$new getName], not a Vt swap"
        incr wrong
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
    puts "ECO: [llength [$block getInsts]] cells, [dict size $before] before"
    incr wrong
}
if {$wrong} {
    error "$wrong changes of the ECO are not Vt swaps in place"
}
puts "cells swapped to another flavour: $swapped"

# The wires are unchanged, so the extracted ones are read again, in case a
# swap dropped a net's parasitics.
read_wires_and_report "after the Vt-swap repair, extracted"

if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
save_stage $::env(BUILD_DIR)/5_3_eco.odb
