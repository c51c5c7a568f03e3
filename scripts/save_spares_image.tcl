# Spare, tie, SRAM and cell boxes of a database, for the spare-cell picture
source $::env(SETUP)
load_stage $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The shaded reach is the check's own limit, read from report_spares.tcl so
# that the picture never shows another radius than the one measured.
set channel [open scripts/report_spares.tcl]
set check [read $channel]
close $channel
if {![regexp -line {^set reach_limit_um ([0-9.]+)$} $check -> reach_um]} {
    error "no reach_limit_um in scripts/report_spares.tcl"
}

set channel [open $::env(BOXES) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Islands
set islands {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $channel "sram $corners"
        set halo [expr {round($macro_halo * $dbu)}]
        puts $channel "keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
    } elseif {[regexp {^spare_([0-9]{2})_tie_} [$inst getName] -> island]} {
        puts $channel "tie $corners"
        dict lappend islands $island {*}$corners
    } elseif {[regexp {^spare_([0-9]{2})_} [$inst getName] -> island]} {
        puts $channel "spare $corners"
        dict lappend islands $island {*}$corners
        incr spares
    } else {
        puts $channel "cell $corners"
    }
}
if {!$spares} {
    error "no spare cells (spare_*) in $::env(DATABASE)"
}

# Box of each island, then its reach
set radius [expr {round($reach_um * $dbu)}]
dict for {island corners} $islands {
    set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $corners {set a}]]
    set y0 [tcl::mathfunc::min {*}[lmap {a b c d} $corners {set b}]]
    set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $corners {set c}]]
    set y1 [tcl::mathfunc::max {*}[lmap {a b c d} $corners {set d}]]
    puts $channel "island $x0 $y0 $x1 $y1 $island"
    puts $channel "reach $x0 $y0 $x1 $y1 $radius"
}
close $channel
puts "[dict size $islands] islands, $spares spares, reach $reach_um um, boxes in $::env(BOXES)"
