# Floorplan and scan targets, held against the placed database and the flow settings
source $::env(SETUP)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_2_stitch.odb"}]
set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

# Flow settings
check {$die_size eq {226.26 113.13}} "outline setting is the die fixed at RTL freeze, 226.26 x 113.13 um ($die_size)"
check {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}} \
    "signal layers are $min_routing_layer to $max_routing_layer, within M1 to M7"
check {$scan_chains == 8} "the flow stitches $scan_chains chains"
check {$macro_halo >= 2.0} "SRAM keep-out setting is $macro_halo um"

load_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# Utilization at the start
# Read from the floorplan's database: placement removes the synthesis
# buffers (2.7 points of the core in r9) and repair adds others.
set start [odb::dbDatabase_create]
if {[odb::read_db $start $build/2_4_pdn.odb] eq "NULL"} {
    error "cannot read $build/2_4_pdn.odb"
}
set area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
set message [format "starting utilization %.1f%% of the core (52%% +- 2)" $utilization]

# A miss listed in signoff/pending under starting_utilization is reported and not
# counted, and a listed miss that has gone fails, so that the list stays true.
set listed 0
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^starting_utilization\s} $line]} {
            set listed 1
        }
    }
    close $handle
}
if {abs($utilization - 52.0) <= 2.0} {
    check {!$listed} "$message, and signoff/pending lists no miss of it"
} elseif {$listed} {
    puts "pending: $message, listed in signoff/pending"
} else {
    check 0 $message
}
set die [$block getDieArea]
check {[$die dx] == 2 * [$die dy]} [format "die %.2f x %.2f um is 2:1, long east-west" [microns [$die dx]] [microns [$die dy]]]

# SRAM columns and orientation
# All SRAM pins lie on one long edge; the pins of column A (buffer 0) must
# face east and those of column B (buffer 1) west, into the channel.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_grid([01])_(lo|hi)\.} [$inst getName] -> buffer half]} {
        check 0 "SRAM [$inst getName] belongs to a grid buffer"
        continue
    }
    dict set srams $buffer$half $inst
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] > $centre} { incr east } else { incr west }
    }
    set facing [expr {$east > $west ? "east" : "west"}]
    set wanted [expr {$buffer ? "west" : "east"}]
    check {$facing eq $wanted} "[$inst getName] ([$inst getOrient]) has its pins on the $facing side, and the channel is to its $wanted"
}
check {[dict size $srams] == 4} "four SRAMs in two buffers"

# SRAM pins on tracks
# The router reaches an SRAM pin only along a track of the pin's own layer,
# so the centre of every signal pin must lie on one.
foreach inst [dict values $srams] {
    set off 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {$grid eq "NULL"} {
                    incr off
                    continue
                }
                set box [$iterm getBBox]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {$centre ni $tracks} {
                    incr off
                }
                incr pins
            }
        }
    }
    check {$off == 0 && $pins > 0} "[$inst getName]: $off of $pins signal pin shapes off their layer's tracks"
}
if {[dict size $srams] == 4} {
    set a_lo [[dict get $srams 0lo] getBBox]
    set a_hi [[dict get $srams 0hi] getBBox]
    set b_lo [[dict get $srams 1lo] getBBox]
    set b_hi [[dict get $srams 1hi] getBBox]
    check {[$a_lo xMin] == [$a_hi xMin] && [$b_lo xMin] == [$b_hi xMin] && [$a_lo xMax] < [$b_lo xMin]} \
        "column A lies west of column B, each stacked"
    check {[$a_lo yMax] <= [$a_hi yMin] && [$b_lo yMax] <= [$b_hi yMin]} "the low phi half is south in each column"
}

# Keep-outs
# No row may enter the keep-out ring of an SRAM, and each ring carries a
# placement blockage. Cells are held to the rings once they are legalized
# (LEGAL=1); before that the placer may still leave some there.
set halo [expr {round($macro_halo * $dbu)}]
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {key sram} $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr rows
        }
    }
}
check {$rows == 0} "no row within $macro_halo um of an SRAM ($rows found)"
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
set intruders 0
foreach inst [$block getInsts] {
    if {!$legal && ![$inst isFixed]} continue
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {key sram} $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies in the keep-out of [$sram getName]"
            }
            incr intruders
        }
    }
}
check {$intruders == 0} "no [expr {$legal ? {} : {fixed }}]cell within $macro_halo um of an SRAM ($intruders found)"
set blockages 0
foreach blockage [$block getBlockages] {
    dict for {key sram} $srams {
        set box [$blockage getBBox]
        set keep [$sram getBBox]
        if {[$box xMin] <= [$keep xMin] - $halo && [$box xMax] >= [$keep xMax] + $halo &&
            [$box yMin] <= [$keep yMin] - $halo && [$box yMax] >= [$keep yMax] + $halo} {
            incr blockages
        }
    }
}
check {$blockages == 4} "each SRAM has a placement blockage over its keep-out"

# Pin edges
proc edge {bterm} {
    set die [$::block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set wrong 0
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        trk_* { set wanted west }
        trig_* { set wanted east }
        default { set wanted south }
    }
    incr count
    if {![llength [$bterm getBPins]] || [edge $bterm] ne $wanted} {
        puts "  $name is not on the $wanted edge"
        incr wrong
    }
}
check {$count == 182 && $wrong == 0} "$count signal pins on their edges ($wrong misplaced)"
set clock [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set offset [microns [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
check {$offset <= 2.0} [format "clk lies %.2f um from the centre of the south edge" $offset]

# Supply pins
set supply_layers {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
check {[dict keys $supply_layers] eq $supply_pin_layer} "supply pins on [dict keys $supply_layers]"

# Scan chains
# Each chain is traced from scan_in through SI and QN to scan_out, through
# the buffers and inverters that repair may have put on its nets.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# The next scan input or the chain's output behind a net: {flop inst}, {end},
# or {} when there is none or more than one.
proc next_stage {net output} {
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set found {}
        set further {}
        foreach current $nets {
            if {[$output getNet] eq $current} {
                lappend found end
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
        if {[llength $found] > 1} {
            return {}
        }
        set nets $further
    }
    return {}
}

set traced 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        check 0 "scan port pair $chain exists"
        continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [next_stage $net $output]
        if {$next eq "end"} {
            set ended 1
            break
        }
        if {$next eq ""} break
        incr length
        set net [[lindex $next 1] findITerm QN]
        set net [$net getNet]
    }
    if {$ended && $length > 0} {
        incr chains
        incr traced $length
    } else {
        puts "  chain $chain breaks after $length flops"
    }
}
check {$chains == 8} "$chains of 8 scan chains run from scan_in to scan_out"
check {$traced == $scan_flops && $scan_flops > 0} "the chains hold $traced of $scan_flops scan flops"

# Signal routing layers
# Pins, and wires once routed, stay on M1 to M7.
set top [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} { incr high }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set operation [$decoder next]] ne "END_DECODE"} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            incr high
            break
        }
    }
}
check {$high == 0} "no signal pin or wire above $max_routing_layer ($high found)"

if {$failures} {
    error "$failures floorplan checks failed on $database"
}
puts "floorplan checks passed on $database"
