# Placed database with one scan chain cut, its SI tied low
read_db $::env(DATABASE)
set block [ord::get_db_block]

# First flop in name order whose SI comes straight from another flop's QN
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
set flop NULL
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set flop $inst
            set previous [$iterm getInst]
            break
        }
    }
    if {$flop ne "NULL"} break
}
if {$flop eq "NULL"} {
    error "no flop fed by another flop's QN"
}

# Cut
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] negative_cut_tie]
set low [odb::dbNet_create $block negative_cut_low]
[$tie findITerm L] connect $low
set si [$flop findITerm SI]
set old [$si getNet]
$si disconnect
$si connect $low
puts "cut: [$flop getName] SI moved from [$old getName] (QN of [$previous getName]) to [$low getName]"

write_db $::env(OUTPUT_DATABASE)
