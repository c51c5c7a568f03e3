# Placed database with a hole in the spare islands at the core centre and one spare input left open
read_db $::env(DATABASE)
set block [ord::get_db_block]

set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> island]} {
        dict lappend islands $island $inst
    }
}
if {[dict size $islands] < 2} {
    error "[dict size $islands] spare islands, need at least 2"
}

# Islands nearest the core centre
# On the regular grid the middle island's four neighbours are no further
# than 25 um from its place, so it is removed with them by default to open
# a hole. ISLANDS=1 removes the middle island alone.
set count [expr {[info exists ::env(ISLANDS)] ? $::env(ISLANDS) : 5}]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
proc middle {cells} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
proc apart {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
set distances {}
dict for {island cells} $islands {
    lappend distances [list $island [apart [middle $cells] $centre]]
}
set nearest [lindex [lsort -real -index 1 $distances] 0 0]
set hole [middle [dict get $islands $nearest]]
set from_middle {}
dict for {island cells} $islands {
    lappend from_middle [list $island [apart [middle $cells] $hole]]
}
set removed [lmap entry [lrange [lsort -real -index 1 $from_middle] 0 [expr {$count - 1}]] {lindex $entry 0}]
if {[llength $removed] >= [dict size $islands]} {
    error "removing $count islands would leave none"
}

# Removal
# Spares and their tie nets are dont_touch, and odb refuses to destroy or
# reconnect them, so the flags are cleared first.
set nets {}
set cells 0
foreach island $removed {
    foreach inst [dict get $islands $island] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    $net setDoNotTouch 0
}
foreach island $removed {
    foreach inst [dict get $islands $island] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
set emptied 0
foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
lassign $hole x y
puts [format "removed: islands %s around (%.2f, %.2f) um, %d cells, %d tie nets" \
    [join $removed {, }] [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}] $cells $emptied]

# First input of the first spare, in name order, of another island
set other ""
foreach island [lsort [dict keys $islands]] {
    if {$island ni $removed} {
        set other $island
        break
    }
}
set names {}
foreach inst [dict get $islands $other] {
    if {![string match spare_*_tie_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set spare [$block findInst [lindex [lsort $names] 0]]
set pin NULL
foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set pin $iterm
        break
    }
}
if {$pin eq "NULL"} {
    error "[$spare getName] has no connected input"
}
set net [$pin getNet]
set protected [$net isDoNotTouch]
$spare setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$spare setDoNotTouch 1
$net setDoNotTouch $protected
puts "untied: [$spare getName]/[[$pin getMTerm] getName] taken off [$net getName]"

write_db $::env(OUTPUT_DATABASE)
