# Placed database with one scan flop's clock pin off its net
read_db $::env(DATABASE)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
set inst [$block findInst [lindex [lsort $names] 0]]
[$inst findITerm CLK] disconnect
puts "[$inst getName]/CLK taken off its clock net"
write_db $::env(OUTPUT_DATABASE)
