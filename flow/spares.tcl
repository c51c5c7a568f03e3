# Spare cell islands, placed on the global placement
# Sourced by place.tcl. The kits, the grid and the density rule are the
# block's settings (spare_kit, spare_dense_kit, spare_pitch).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Fixed obstacles: SRAMs with their halos, taps and endcaps
set obstacles {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles [concat $macro_boxes $obstacles]
proc blocked {x0 y0 x1 y1 {boxes obstacles}} {
    foreach box [set ::$boxes] {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 1
        }
    }
    return 0
}

# Row lines by their lower edge, each with its segments between SRAMs
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set lines [lsort -integer [dict keys $segments]]
set row_height [[[lindex [dict get $segments [lindex $lines 0]] 0 2] getSite] getHeight]
set site_width [[[lindex [dict get $segments [lindex $lines 0]] 0 2] getSite] getWidth]
proc segment_at {y x width} {
    foreach segment [dict get $::segments $y] {
        lassign $segment left right row
        if {$x >= $left && $x + $width <= $right} {
            return $row
        }
    }
    return NULL
}

# Island grid
# The core is cut into equal cells no wider than spare_pitch, with an island
# at the middle of each. The cell's placed utilization decides the kit:
# cells at or above the median get the dense kit on top of the base kit.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(double($core_height) / ($spare_pitch * $dbu)))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $grid_rows}]

set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $step_x)))}]
    set grid_row [expr {min($grid_rows - 1, max(0, int(($y - [$core yMin]) / $step_y)))}]
    dict incr used "$column $grid_row" [expr {[$master getWidth] * [$master getHeight]}]
}
set density {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $step_x}]
        set y0 [expr {[$core yMin] + $grid_row * $step_y}]
        # Free area of the cell: sampled, since SRAMs cut some cells
        set free 0
        for {set i 0} {$i < 20} {incr i} {
            for {set j 0} {$j < 20} {incr j} {
                set px [expr {round($x0 + ($i + 0.5) * $step_x / 20)}]
                set py [expr {round($y0 + ($j + 0.5) * $step_y / 20)}]
                if {![blocked $px $py [expr {$px + 1}] [expr {$py + 1}] macro_boxes]} {
                    incr free
                }
            }
        }
        set free_area [expr {$step_x * $step_y * $free / 400.0}]
        set cell_area [expr {[dict exists $used "$column $grid_row"] ? [dict get $used "$column $grid_row"] : 0}]
        set fill [expr {$free_area > 0 ? $cell_area / $free_area : 0}]
        lappend density [list $column $grid_row $fill]
    }
}
set fills [lsort -real [lmap entry $density {lindex $entry 2}]]
set median [lindex $fills [expr {[llength $fills] / 2}]]
puts [format "spare grid %d x %d, cell %.2f x %.2f um, median placed fill %.2f" \
    $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $median]

# Island placement
# An island is spare_island_rows rows high. Its cells are dealt to the
# shortest row, then the island is put at the free spot nearest the cell's
# middle, searched outwards site by site and row by row.
proc island_rows {cells} {
    global spare_island_rows
    set widths [lrepeat $spare_island_rows 0]
    set members [lrepeat $spare_island_rows {}]
    foreach cell $cells {
        set width [[spare_master $cell] getWidth]
        set shortest 0
        for {set r 1} {$r < $spare_island_rows} {incr r} {
            if {[lindex $widths $r] < [lindex $widths $shortest]} {
                set shortest $r
            }
        }
        lset widths $shortest [expr {[lindex $widths $shortest] + $width}]
        lset members $shortest [concat [lindex $members $shortest] [list $cell]]
    }
    return [list [tcl::mathfunc::max {*}$widths] $members]
}

proc island_fits {first x width} {
    global lines spare_island_rows row_height
    for {set r 0} {$r < $spare_island_rows} {incr r} {
        set y [lindex $lines [expr {$first + $r}]]
        if {$y eq "" || [segment_at $y $x $width] eq "NULL"} { return 0 }
        if {[blocked $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} { return 0 }
    }
    return 1
}

proc find_spot {cx cy width} {
    global lines spare_island_rows row_height site_width
    set middle_line [expr {max(0, min([llength $lines] - $spare_island_rows, \
        int(round(($cy - [lindex $lines 0]) / double($row_height) - $spare_island_rows / 2.0))))}]
    set origin_x [lindex [[lindex [dict get $::segments [lindex $lines $middle_line]] 0 2] getOrigin] 0]
    set middle_x [expr {$origin_x + round(($cx - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
    for {set reach 0} {$reach < 400} {incr reach} {
        foreach dr [list 0 [expr {-$reach}] $reach] {
            foreach ds [list 0 [expr {-$reach}] $reach] {
                if {max(abs($dr), abs($ds)) != $reach} continue
                set first [expr {$middle_line + $dr}]
                if {$first < 0} continue
                set x [expr {$middle_x + $ds * $site_width}]
                if {[island_fits $first $x $width]} {
                    return [list $first $x]
                }
            }
        }
    }
    error "no free spot for a spare island near [expr {$cx / $::dbu}] [expr {$cy / $::dbu}] um"
}

set island 0
set protected {}
set spare_count 0
set spare_area 0
set dense_islands 0
foreach entry $density {
    lassign $entry column grid_row fill
    set cells $spare_kit
    if {$fill >= $median} {
        lappend cells {*}$spare_dense_kit
        incr dense_islands
    }

    # Ties go first in the island's rows
    set ties {}
    set inputs 0
    foreach cell $cells {
        foreach mterm [[spare_master $cell] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set tie_count [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
    set layout [island_rows [concat [lrepeat $tie_count [lindex $tie_low 0]] $cells]]
    lassign $layout width members
    set cx [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set cy [expr {round([$core yMin] + ($grid_row + 0.5) * $step_y)}]
    lassign [find_spot $cx $cy $width] first x

    # Cells, left to right in each row
    set kinds [dict create]
    set tie_index 0
    set spare_insts {}
    set tie_insts {}
    for {set r 0} {$r < $spare_island_rows} {incr r} {
        set y [lindex $lines [expr {$first + $r}]]
        set row [segment_at $y $x $width]
        set cursor $x
        foreach cell [lindex $members $r] {
            set master [spare_master $cell]
            if {$cell eq [lindex $tie_low 0]} {
                set name [format "spare_%02d_tie_%d" $island $tie_index]
                incr tie_index
            } else {
                set kind [string tolower [regsub {x[0-9p]+f?_ASAP7.*$} $cell {}]]
                set k [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
                dict set kinds $kind [expr {$k + 1}]
                set name [format "spare_%02d_%s_%d" $island $kind $k]
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            lappend protected $inst
            lappend obstacles [list $cursor $y [expr {$cursor + [$master getWidth]}] [expr {$y + $row_height}]]
            set cursor [expr {$cursor + [$master getWidth]}]
            if {$cell eq [lindex $tie_low 0]} {
                lappend tie_insts $inst
            } else {
                lappend spare_insts $inst
                incr spare_count
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
            }
        }
    }

    # Inputs on the ties, spare_tie_fanout pins a tie at most
    set nets {}
    foreach tie $tie_insts {
        set net [odb::dbNet_create $block "[$tie getName]_net"]
        $net setSigType SIGNAL
        lappend protected $net
        [$tie findITerm [lindex $tie_low 1]] connect $net
        lappend nets $net
    }
    set pin 0
    foreach inst $spare_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
            $iterm connect [lindex $nets [expr {$pin / $spare_tie_fanout}]]
            incr pin
        }
    }
    puts [format "spare island %02d at %.2f %.2f um, %d cells, fill %.2f%s" $island \
        [expr {$x / double($dbu)}] [expr {[lindex $lines $first] / double($dbu)}] \
        [llength $spare_insts] $fill [expr {$fill >= $median ? ", dense" : ""}]]
    incr island
}

# dont_touch comes last: ODB refuses to connect a pin of a dont_touch cell
global_connect
foreach object $protected {
    $object setDoNotTouch 1
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
puts [format "spare cells: %d in %d islands (%d dense), %.2f%% of %d cells, %.1f um2" \
    $spare_count $island $dense_islands [expr {100.0 * $spare_count / $placed}] $placed \
    [expr {$spare_area / double($dbu) / $dbu}]]
