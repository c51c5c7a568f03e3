# Placed database with one SRAM mirrored, its pins facing away from the channel
read_db $::env(DATABASE)
set block [ord::get_db_block]

set sram [$block findInst u_grid0_lo.u_sram]
if {$sram eq "NULL"} {
    error "no SRAM u_grid0_lo.u_sram"
}
set before [$sram getOrient]
set turned [dict get {R0 MY MY R0 MX R180 R180 MX} $before]

# A FIRM instance cannot be turned, so it is released and fixed again. The
# lower-left corner is kept, so the SRAM stays in its slot.
set status [$sram getPlacementStatus]
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient $turned
$sram setLocation {*}$location
$sram setPlacementStatus $status
set box [$sram getBBox]
puts "turned: [$sram getName] $before to [$sram getOrient], box [$box xMin] [$box yMin] [$box xMax] [$box yMax]"

write_db $::env(OUTPUT_DATABASE)
