# Cell area by vertical strip over the full core height
# DATABASE=... X0=... X1=... [STEP=2] openroad -exit scripts/report_density.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set left $::env(X0)
set right $::env(X1)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 2.0}]
set core [$block getCoreArea]
set height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set strips [expr {int(ceil(($right - $left) / $step))}]
if {$strips < 1} {
    error "no strip between x = $left and $right um"
}
for {set strip 0} {$strip < $strips} {incr strip} {
    set area($strip) 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set inst_left [expr {[$box xMin] / $dbu}]
    set inst_right [expr {[$box xMax] / $dbu}]
    set inst_height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set strip_left [expr {$left + $strip * $step}]
        set overlap [expr {min($inst_right, $strip_left + $step) - max($inst_left, $strip_left)}]
        if {$overlap > 0} {
            set area($strip) [expr {$area($strip) + $overlap * $inst_height}]
        }
    }
}

for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_left [expr {$left + $strip * $step}]
    puts [format "x %7.1f .. %7.1f um  %5.1f%%" $strip_left [expr {$strip_left + $step}] \
        [expr {100 * $area($strip) / ($step * $height)}]]
}
