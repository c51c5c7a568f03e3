# Threshold-voltage mix of the logic cells; SLVT may be at most 25% of them
source $::env(SETUP)
load_stage $::env(DATABASE)

set counts {LVT 0 RVT 0 SLVT 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
        [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "no Vt flavour in [$master getName]"
    }
    dict incr counts [dict get $vt_names $flavour]
    incr total
}
dict for {vt count} $counts {
    puts [format "%-5s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > 25.0} {
    error [format "SLVT is %.1f%% of %d cells, over 25%%" $share $total]
}
puts [format "SLVT share %.1f%% of %d cells, within 25%%" $share $total]
