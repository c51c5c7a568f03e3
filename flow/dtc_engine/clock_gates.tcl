# Clock gates cloned ahead of the scan stitch
# The gates are cloned on the global placement, before the chains are
# ordered, so that the stitch groups registers by the clone that clocks
# them. Cloned at the clock tree stage instead (run r14), chain neighbours
# sat on different clones of one gate, and hold repair buffered those links.
# Sourced by the stitch with the block loaded.
set block [ord::get_db_block]

# Gates cloned by region
# Every gate drives its registers directly, with no tree of its own below
# it, so a gate serves at most clock_gate_max_sinks registers within
# clock_gate_max_span um (width plus height of their box), which the
# strongest single-height gate, ICGx5, drives within the leaf slew. Larger
# groups are halved across the longer side of their box, and every half
# but the first gets its own copy of the gate, on the same clock, enable
# and test enable, at the centre of its registers.
proc sink_groups {sinks limit span} {
    global dbu
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [sink_groups [lrange $sorted $half end] $limit $span]]
}

set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $gate} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set index 0
    foreach group [sink_groups $sinks $clock_gate_max_sinks $clock_gate_max_span] {
        if {$index == 0} {
            set driver $gate
        } else {
            set name "[$gate getName]_clone$index"
            set driver [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$driver findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$driver findITerm GCLK] connect $net
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            if {$index > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $driver setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates cloned: $clones"

# New gates join the supplies here, since the stitched database is checked
# for unconnected supply pins before repair would connect them.
global_connect
