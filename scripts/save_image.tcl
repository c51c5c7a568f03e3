# Cell, SRAM and region boxes of a database, for the placement picture
source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]

# Colour of each unit, by the floorplan's region plan
set unit_kind {
    u_input west u_config west u_extrap west u_prompt_hist west
    u_fill channel u_event_ctrl channel u_labeler channel u_merge_queue channel u_deposit_queue channel
    u_union union
    u_resolve east u_output east
}
proc unit_of {name} {
    set dot [string first . $name]
    return [expr {$dot < 0 ? "" : [string range $name 0 [expr {$dot - 1}]]}]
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
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[dict exists $unit_kind [unit_of [$inst getName]]]} {
        set kind [dict get $unit_kind [unit_of [$inst getName]]]
    } else {
        set kind free
    }
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
