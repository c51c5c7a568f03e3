# Final database with one register of the merge loop left without a clock
# The clock pin of u_union.root_q[5][10] is taken off its clock net, as after
# a broken stitch of the tree; the loop report must fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set found 0
foreach inst [$block getInsts] {
    if {![regexp {(^|[./])u_union[./](\S*[./])?root_q\\?\[5\\?\]\\?\[10\\?\]} [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        error "[$inst getName] has no CLK pin"
    }
    puts "unclocked: [$inst getName] (was on [[$pin getNet] getName])"
    $pin disconnect
    incr found
}
if {$found != 1} {
    error "$found registers match root_q\[5\]\[10\], not 1"
}
write_db $::env(OUTPUT_DATABASE)
