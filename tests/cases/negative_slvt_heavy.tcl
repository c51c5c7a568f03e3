# Placed database with SLVT on 30% of the logic cells
read_db $::env(DATABASE)
set block [ord::get_db_block]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set total [llength $logic]
set wanted [expr {int(ceil(0.30 * $total))}]
puts "before: $slvt SLVT of $total logic cells"

# Swap in instance order until the share is reached
set swapped 0
foreach inst $logic {
    if {$slvt >= $wanted} break
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} {
        error "cannot swap [$inst getName] to ${stem}SL"
    }
    incr slvt
    incr swapped
}
puts [format "after: %d SLVT of %d logic cells (%.1f%%), %d swapped" $slvt $total [expr {100.0 * $slvt / $total}] $swapped]
if {$slvt < $wanted} {
    error "only $slvt of $wanted cells could be swapped"
}

write_db $::env(OUTPUT_DATABASE)
