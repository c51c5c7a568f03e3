# Count, area, reach and ties of the spare-cell islands of a database
set reach_limit_um 25.0
set utilization_rise_limit 1.0
set share_band {0.8 1.5}
set sample_step_um 0.5

source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
set breaches {}
proc breach {message} {
    lappend ::breaches $message
}

# Islands and their cells by name
set islands {}
set placed 0
set placed_logic 0
set spare_area 0.0
set tie_area 0.0
set spares_by_master {}
set spare_count 0
set tie_count 0
set unparsed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        incr placed
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr placed_logic
        }
    }
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([0-9]{2})_([A-Za-z0-9]+)_([0-9]+)$} $name -> island kind index]} {
        lappend unparsed $name
        continue
    }
    dict lappend islands $island $inst
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$kind eq "tie"} {
        incr tie_count
        set tie_area [expr {$tie_area + $size}]
    } else {
        incr spare_count
        set spare_area [expr {$spare_area + $size}]
        dict incr spares_by_master [$master getName]
    }
}
if {[llength $unparsed]} {
    fail "[llength $unparsed] instances named spare_* do not follow spare_<island>_<kind>_<index>: [join [lrange $unparsed 0 4] {, }]"
}
if {$spare_count == 0} {
    puts "SPARES FAIL: no spare cells (spare_*) in $::env(DATABASE)"
    exit 1
}

# Island boxes
puts [format "%-7s %-27s %-27s %6s %5s" island "x (um)" "y (um)" spares ties]
set island_boxes {}
foreach island [lsort [dict keys $islands]] {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set ties 0
    foreach inst [dict get $islands $island] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
        if {[string match spare_*_tie_* [$inst getName]]} {
            incr ties
        }
    }
    set cells [llength [dict get $islands $island]]
    puts [format "%-7s %8.2f .. %8.2f %8.2f .. %8.2f %6d %5d" $island $x0 $x1 $y0 $y1 [expr {$cells - $ties}] $ties]
    lappend island_boxes [list $island $x0 $y0 $x1 $y1]
    if {$cells == $ties} {
        fail "island $island has ties but no spare cell"
    }
}

puts ""
puts "spares by master"
dict for {master count} $spares_by_master {
    puts [format "  %-28s %5d" $master $count]
}
puts [format "%d islands, %d spares, %d ties, %d cells" \
    [dict size $islands] $spare_count $tie_count [expr {$spare_count + $tie_count}]]

# Share of placed instances
# The band is held on the placed instances other than fillers and taps, so
# that the share reads the same before and after fill.
set share [expr {100.0 * $spare_count / $placed_logic}]
puts [format "spares are %.2f%% of %d placed instances, %.2f%% of the %d other than fillers and taps" \
    [expr {100.0 * $spare_count / $placed}] $placed $share $placed_logic]
lassign $share_band share_low share_high
if {$share < $share_low || $share > $share_high} {
    fail [format "spare share %.2f%% is outside %.1f%% to %.1f%%" $share $share_low $share_high]
}

# Standard-cell area
# The rows less the stretches that run under an SRAM or its halo. A row that
# the halo only grazes loses the whole stretch, since no cell fits there.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
set stretches {}
set cell_area_um2 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [microns [$box xMin]]
    set row_x1 [microns [$box xMax]]
    set row_y0 [microns [$box yMin]]
    set row_y1 [microns [$box yMax]]
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
            lappend cuts [list $x0 $x1]
        }
    }
    set x $row_x0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $x} {
            lappend stretches [list $x $x0 $row_y0 $row_y1]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $row_x1} {
        lappend stretches [list $x $row_x1 $row_y0 $row_y1]
    }
}
foreach stretch $stretches {
    lassign $stretch x0 x1 y0 y1
    set cell_area_um2 [expr {$cell_area_um2 + ($x1 - $x0) * ($y1 - $y0)}]
}
if {$cell_area_um2 <= 0} {
    puts "SPARES FAIL: no standard-cell rows in $::env(DATABASE)"
    exit 1
}

# Utilization added
set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set rise [expr {100.0 * ($spare_area + $tie_area) / $cell_area_um2}]
puts [format "spare area %.1f um2, tie area %.1f um2, over %.1f um2 of standard-cell area: +%.2f points (+%.2f over the core)" \
    $spare_area $tie_area $cell_area_um2 $rise [expr {100.0 * ($spare_area + $tie_area) / $core_area}]]
if {$rise > $utilization_rise_limit} {
    fail [format "spares and ties add %.2f points of utilization, over %.1f" $rise $utilization_rise_limit]
}

# Reach
# Points every sample_step_um along the lower and upper edge of each row
# stretch, ends included, against the box of each island. The vertical part
# of each distance depends on the edge alone and is taken once per edge.
proc reach {boxes stretches step} {
    set worst {-1 0 0 {} -1 0 0 {}}
    foreach stretch $stretches {
        lassign $stretch x0 x1 y0 y1
        set count [expr {int(ceil(($x1 - $x0) / $step))}]
        foreach y [list $y0 $y1] {
            set spans {}
            foreach island $boxes {
                lassign $island name bx0 by0 bx1 by1
                lappend spans $name $bx0 $bx1 [expr {max($by0 - $y, 0.0, $y - $by1)}]
            }
            for {set i 0} {$i <= $count} {incr i} {
                set x [expr {min($x0 + $i * $step, $x1)}]
                set best Inf
                set best_manhattan Inf
                foreach {name bx0 bx1 dy} $spans {
                    set dx [expr {max($bx0 - $x, 0.0, $x - $bx1)}]
                    set square [expr {$dx * $dx + $dy * $dy}]
                    if {$square < $best} {
                        set best $square
                        set nearest $name
                    }
                    if {$dx + $dy < $best_manhattan} {
                        set best_manhattan [expr {$dx + $dy}]
                        set nearest_manhattan $name
                    }
                }
                if {$best > [lindex $worst 0]} {
                    set worst [lreplace $worst 0 3 $best $x $y $nearest]
                }
                if {$best_manhattan > [lindex $worst 4]} {
                    set worst [lreplace $worst 4 7 $best_manhattan $x $y $nearest_manhattan]
                }
            }
        }
    }
    return $worst
}
lassign [reach $island_boxes $stretches $sample_step_um] \
    square x y nearest manhattan manhattan_x manhattan_y manhattan_nearest
if {$square < 0} {
    puts "SPARES FAIL: no sample point in the standard-cell area"
    exit 1
}
set distance [expr {sqrt($square)}]
puts [format "reach: worst point (%.2f, %.2f) is %.2f um from island %s (Euclidean)" $x $y $distance $nearest]
puts [format "reach: worst point (%.2f, %.2f) is %.2f um from island %s (Manhattan)" \
    $manhattan_x $manhattan_y $manhattan $manhattan_nearest]
if {$distance > $reach_limit_um} {
    fail [format "point (%.2f, %.2f) is %.2f um from the nearest island, over %.0f um" $x $y $distance $reach_limit_um]
}

# Each spare and tie
foreach island [lsort [dict keys $islands]] {
    foreach inst [dict get $islands $island] {
        set name [$inst getName]
        set master [$inst getMaster]
        set is_tie [string match spare_*_tie_* $name]
        if {$is_tie && ![regexp {^TIE(LO|HI)} [$master getName]]} {
            breach "$name is a [$master getName], not a tie cell"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            breach "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {![$inst isDoNotTouch]} {
            breach "$name is not dont_touch"
        }
        if {$is_tie} continue

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin "$name/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "INPUT"} {
                if {$net ne "NULL"} {
                    breach "$pin drives net [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                breach "$pin is not connected"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
                    lappend drivers $other
                }
            }
            set ports [llength [$net getBTerms]]
            if {[llength $drivers] != 1 || $ports} {
                breach "$pin is on net [$net getName] with [llength $drivers] cell drivers and $ports ports, not one tie cell"
                continue
            }
            set source [[lindex $drivers 0] getInst]
            if {![string match spare_${island}_tie_* [$source getName]] ||
                ![regexp {^TIE(LO|HI)} [[$source getMaster] getName]]} {
                breach "$pin is driven by [$source getName] ([[$source getMaster] getName]), not a tie of island $island"
            }
        }
    }
}
if {[llength $breaches]} {
    foreach message [lrange $breaches 0 7] {
        puts "  $message"
    }
    fail "spare and tie breaches: [llength $breaches], the first: [lindex $breaches 0]"
} else {
    puts "every spare is FIRM and dont_touch, its inputs tied in its island and its outputs open"
}

if {[llength $failures]} {
    puts "SPARES FAIL: [llength $failures] of the checks on $::env(DATABASE)"
    exit 1
}
puts [format "SPARES PASS: %d islands, %d spares (%.2f%%), +%.2f points, reach %.2f um (%.2f um Manhattan)" \
    [dict size $islands] $spare_count $share $rise $distance $manhattan]
