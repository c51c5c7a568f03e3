# Cell, SRAM and core area of a database, with the fill of each region
source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} { return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}] }

set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $size}]
    }
}
set core_area [area [$block getCoreArea]]
puts [format "cells %d, cell area %.1f um2, taps %.1f um2, SRAMs %.1f um2, core %.1f um2" \
    $cells $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%% (cells and SRAMs), %.1f%% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

foreach region [$block getRegions] {
    set members [$region getRegionInsts]
    foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
    }
    set used 0.0
    foreach inst [lsort -unique $members] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set size 0.0
    foreach box [$region getBoundaries] {
        set size [expr {$size + [area $box]}]
    }
    puts [format "region %-8s %8.1f um2 of %8.1f um2, %.0f%%" [$region getName] $used $size [expr {100 * $used / $size}]]
}
