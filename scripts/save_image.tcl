# Cell, SRAM and region boxes of a database, for the placement picture
source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]

set group {}
foreach region [$block getRegions] {
    foreach member [$region getGroups] {
        foreach inst [$member getInsts] {
            dict set group [$inst getName] [$region getName]
        }
    }
}

set channel [open $::env(BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $channel "fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[dict exists $group [$inst getName]]} {
        set kind [dict get $group [$inst getName]]
    } else {
        set kind free
    }
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
