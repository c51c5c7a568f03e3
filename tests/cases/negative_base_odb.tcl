# Database with one standard cell moved by a site and another swapped to its other Vt
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Logic cells by name, so the choice is the same on every run
set logic {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
    lappend logic [list [$inst getName] $inst]
}
if {[llength $logic] < 2} {
    error "fewer than two placed LVT or RVT logic cells"
}
set logic [lsort -index 0 $logic]

# One site east, overlap with the neighbour accepted
set moved [lindex $logic 0 1]
set site [[$moved getMaster] getSite]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [$site getWidth]}] $y
puts "moved: [$moved getName] ([[$moved getMaster] getName]) from ($x, $y) to ([join [$moved getLocation] {, }])"

set swapped [lindex $logic 1 1]
set master [[$swapped getMaster] getName]
regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour
set twin_name $stem[dict get {L R R L} $flavour]
set twin [[ord::get_db] findMaster $twin_name]
if {$twin eq "NULL"} {
    error "no master $twin_name in the database"
}
if {![$swapped swapMaster $twin]} {
    error "cannot swap [$swapped getName] to $twin_name"
}
puts "swapped: [$swapped getName] from $master to [[$swapped getMaster] getName]"

write_db $::env(OUTPUT_DATABASE)
