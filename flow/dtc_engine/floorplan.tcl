# Floorplan of dtc_engine: outline, SRAM columns, regions and pins
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc units {value} { return [expr {round($value * $::dbu)}] }

# Cell and macro area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# Fixed at RTL freeze (the plan's Floorplan section): a die of exactly 2:1 whose
# core, one margin in from each edge, held the frozen netlist's cells and
# macros at 52%. The rows are whole, 403 of them. The utilization of the
# netlist at hand is printed, and a netlist that no longer fits the outline
# at the placement density stops the flow.
lassign $die_size die_width die_height
set margin $core_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set row_height [microns [[find_site $site] getHeight]]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "core height $core_height is not a whole number of rows"
}
if {($cell_area + $macro_area) / ($core_width * $core_height) > $place_density} {
    error "the netlist no longer fits the fixed outline at the placement density $place_density"
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Module of each instance
set modules {}
set channel [open $::env(BUILD_DIR)/instances.txt]
while {[gets $channel line] >= 0} {
    lassign $line path type
    dict set modules $path [lindex [split $type \$] 0]
}
close $channel

# Regions, west to east
set region_modules {
    west {dtc_input dtc_config dtc_extrap dtc_prompt_hist}
    channel {dtc_fill dtc_labeler dtc_op_queue}
    union {dtc_union}
    east {dtc_resolve dtc_output}
}

# Instance prefixes of each region, from the module map
set region_prefixes {}
dict for {region names} $region_modules {
    dict set region_prefixes $region {}
    dict for {path module} $modules {
        if {$module in $names} {
            dict lappend region_prefixes $region "$path."
        }
    }
    if {![llength [dict get $region_prefixes $region]]} {
        error "region $region: no instance of [join $names {, }]"
    }
}

# Cells of each region and their area
set region_cells {}
set region_area {}
dict for {region prefixes} $region_prefixes {
    dict set region_cells $region {}
    dict set region_area $region 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    dict for {region prefixes} $region_prefixes {
        set found 0
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set found 1
                break
            }
        }
        if {$found} {
            dict lappend region_cells $region $inst
            dict set region_area $region [expr {[dict get $region_area $region] + \
                [microns [$master getWidth]] * [microns [$master getHeight]]}]
            break
        }
    }
}

# Region widths
# Each region is as large as its cell area needs at the fence density. The fences are exclusive, so what is left over stays
# free in gaps beside the SRAM columns: it takes the unassigned logic (event
# control, SRAM clock gates, glue) and the repair and clock buffers, which
# join no region. The gaps on the pin sides of the columns get twice the
# share, since the SRAM pins need hold buffers there.
set sram_width 0.0
set sram_height 0.0
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        set sram_width [microns [[$inst getMaster] getWidth]]
        set sram_height [microns [[$inst getMaster] getHeight]]
    }
}
if {[llength $srams] != 4} {
    error "expected 4 SRAMs, found [llength $srams]"
}
set column_width [expr {$sram_width + 2 * $macro_halo}]
set logic_width [expr {$core_width - 2 * $column_width}]
set fenced_area 0.0
dict for {region area} $region_area {
    set fenced_area [expr {$fenced_area + $area}]
}
set fence_density [expr {max(0.70, $fenced_area / ($core_height * $logic_width * 0.85))}]

# Every region runs the full core height. The regions only set the SRAM
# columns, since placement takes the fences out, and a square table region
# (as up to release 1.2) left the channel too narrow for the 128-deep queues:
# in run r22 they spilled past column B and global route overflowed there.
set free_width $logic_width
dict for {region area} $region_area {
    set width [expr {$area / ($core_height * $fence_density)}]
    dict set region_width $region $width
    set free_width [expr {$free_width - $width}]
}
if {$free_width <= 0} {
    error "regions do not fit the core"
}
set gap_weights {west_a 1 a_channel 2 channel_b 2 b_union 1 union_east 1}
set gap_unit [expr {$free_width / 7.0}]
foreach {gap weight} $gap_weights {
    dict set gap_width $gap [expr {$weight * $gap_unit}]
}
puts [format "fence density %.2f, free width %.1f um" $fence_density $free_width]

# Positions on the site grid
set site_width [microns [[find_site $site] getWidth]]
proc on_site {x} { return [expr {round($x / $::site_width) * $::site_width}] }
set x $margin
set bottom $margin
set top [expr {$margin + $core_height}]
set boxes {}
proc take {name width} {
    global x boxes bottom top
    set left [on_site $x]
    set x [expr {$x + $width}]
    dict set boxes $name [list $left $bottom [on_site $x] $top]
}
take west [dict get $region_width west]
take west_a [dict get $gap_width west_a]
take column_a $column_width
take a_channel [dict get $gap_width a_channel]
take channel [dict get $region_width channel]
take channel_b [dict get $gap_width channel_b]
take column_b $column_width
take b_union [dict get $gap_width b_union]
take union [dict get $region_width union]
take union_east [dict get $gap_width union_east]
take east [dict get $region_width east]
dict set boxes east [lreplace [dict get $boxes east] 2 2 [expr {$margin + $core_width}]]

# SRAM columns
# Column A holds buffer 0 and column B buffer 1, the low phi half south and
# the high half north, each flush with the core edge. All SRAM pins are on
# the west edge of the macro, so column A is mirrored (MY) to face its pins
# east into the channel and column B stays R0 with its pins facing west.
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {u_grid([01])_(lo|hi)\.} $name -> buffer half]} {
        error "SRAM $name is not in a grid buffer"
    }
    set column [expr {$buffer ? "column_b" : "column_a"}]
    set left [on_site [expr {[lindex [dict get $boxes $column] 0] + $macro_halo}]]
    if {$half eq "lo"} {
        set lower $bottom
    } else {
        set lower [expr {$bottom + floor(($top - $sram_height - $bottom) / $row_height) * $row_height}]
    }
    set orient [expr {$buffer ? "R0" : "MY"}]
    # place_macro moves the macro by a few nm so that its pins sit on their
    # tracks. Placed exactly, the high SRAMs had their M4 pins between two
    # tracks, and the detailed router could not reach four of them (run r5).
    place_macro -macro_name $name -location [list $left $lower] -orientation $orient
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "%s at %.3f %.3f %s" $name [microns $x] [microns $y] $orient]
}

# Keep-outs
# A hard placement blockage rings each SRAM; tapcell also cuts the rows there.
foreach inst $srams {
    set box [$inst getBBox]
    set halo [units $macro_halo]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Fences
foreach region {west channel union east} {
    lassign [dict get $boxes $region] left lower right upper
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [units $left] [units $lower] [units $right] [units $upper]
    set group [odb::dbGroup_create $fence $region]
    foreach inst [dict get $region_cells $region] {
        $group addInst $inst
    }
    puts [format "region %-8s x %7.2f .. %7.2f um, %5d cells, %8.1f um2, %.0f%% full" \
        $region $left $right [llength [dict get $region_cells $region]] [dict get $region_area $region] \
        [expr {100 * [dict get $region_area $region] / (($right - $left) * ($upper - $lower))}]]
}

# Pins
# Track stream on the west edge and trigger word on the east edge, each in
# bit order; clock, reset and scan on the south edge with clk at its centre.
set track_pins [concat trk_valid trk_eoe [lmap bit [lsort -integer [lmap port [get_ports trk_data*] \
    {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {string cat "trk_data\[$bit\]"}]]
set trigger_pins [concat trig_valid [lmap bit [lsort -integer [lmap port [get_ports trig_data*] \
    {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {string cat "trig_data\[$bit\]"}]]
set south_pins [concat rst_n scan_en [lmap port [get_ports {scan_in* scan_out*}] {get_name $port}]]
set_io_pin_constraint -pin_names $track_pins -region left:* -group -order
set_io_pin_constraint -pin_names $trigger_pins -region right:* -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]

save_stage $::env(BUILD_DIR)/2_2_floorplan.odb
