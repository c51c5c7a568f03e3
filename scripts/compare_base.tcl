# Instances of a metal-only ECO's database against its base database

set shown 10

proc fail {message} {
    puts "INSTANCES FAIL: $message"
    exit 1
}

foreach name {BASE_ODB ECO_ODB WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
file mkdir $::env(WORK)

# Writes name, master, location, orientation and status of every instance,
# sorted by name, and returns them as a dictionary by name.
proc dump_instances {path dump} {
    if {![file isfile $path]} {
        fail "no database $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path has no block"
    }
    set instances {}
    set ::unit_of($path) [[$chip getBlock] getDbUnitsPerMicron]
    foreach inst [[$chip getBlock] getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    odb::dbDatabase_destroy $db

    set out [open $dump w]
    foreach name [lsort [dict keys $instances]] {
        puts $out [join [list $name {*}[dict get $instances $name]] " "]
    }
    close $out
    return $instances
}

set base [dump_instances $::env(BASE_ODB) $::env(WORK)/base_instances.txt]
set eco [dump_instances $::env(ECO_ODB) $::env(WORK)/eco_instances.txt]
puts "base: $::env(BASE_ODB), [dict size $base] instances"
puts "ECO:  $::env(ECO_ODB), [dict size $eco] instances"
puts "dumps: $::env(WORK)/base_instances.txt $::env(WORK)/eco_instances.txt"
if {[dict size $base] == 0} {
    fail "the base database has no instances"
}
set units $::unit_of($::env(BASE_ODB))
if {$::unit_of($::env(ECO_ODB)) != $units} {
    fail "database units differ: $units and $::unit_of($::env(ECO_ODB)) per um"
}

proc microns {x y} {
    global units
    format "(%.3f, %.3f)" [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# Removed, added and changed instances
set removed {}
set changed {}
set counts {master 0 location 0 orientation 0 status 0}
foreach name [lsort [dict keys $base]] {
    if {![dict exists $eco $name]} {
        lappend removed $name
        continue
    }
    lassign [dict get $base $name] master x y orient status
    lassign [dict get $eco $name] eco_master eco_x eco_y eco_orient eco_status
    set what {}
    if {$master ne $eco_master} {
        lappend what "master $master to $eco_master"
        dict incr counts master
    }
    if {$x != $eco_x || $y != $eco_y} {
        lappend what "location [microns $x $y] to [microns $eco_x $eco_y] um"
        dict incr counts location
    }
    if {$orient ne $eco_orient} {
        lappend what "orientation $orient to $eco_orient"
        dict incr counts orientation
    }
    if {$status ne $eco_status} {
        lappend what "status $status to $eco_status"
        dict incr counts status
    }
    if {[llength $what]} {
        lappend changed "$name: [join $what {, }]"
    }
}
set added {}
foreach name [lsort [dict keys $eco]] {
    if {![dict exists $base $name]} {
        lappend added "$name ([lindex [dict get $eco $name] 0])"
    }
}

puts "removed: [llength $removed]"
foreach line [lrange $removed 0 $shown-1] { puts "  $line" }
puts "added: [llength $added]"
foreach line [lrange $added 0 $shown-1] { puts "  $line" }
puts "changed: [llength $changed] ([join [lmap {field count} $counts {string cat "$field $count"}] {, }])"
foreach line [lrange $changed 0 $shown-1] { puts "  $line" }

set differences [expr {[llength $removed] + [llength $added] + [llength $changed]}]
if {$differences} {
    fail "[llength $removed] removed, [llength $added] added, [llength $changed] changed of [dict size $base] instances"
}
puts "INSTANCES PASS: [dict size $base] instances, same masters, locations, orientations and status"
