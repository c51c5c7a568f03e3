# Worst setup slack of the union engine's merge loop, its fold stage and the labeler's row loop
source $::env(SETUP)
load_stage $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_mode_sdc func
set_wire_parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# Registers of one unit by name
# Flattened names keep the instance path with '.' or '/', and a register
# may carry its bit indices, escaped or not, as in u_union.root_q[5][3].
proc registers {unit names} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$inst getName]
        foreach register $names {
            if {[regexp "(^|\[./\])${unit}\[./\](\\S*\[./\])?${register}(\\W|_|$)" $name]} {
                lappend found [sta::find_instance $name]
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register of $unit matches [join $names {, }]"
    }
    return $found
}

set failures 0
proc worst {label from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "FAIL: $label: no timed path"
        incr ::failures
        return
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    puts [format "%-44s %8.1f ps  (%s)" $label $slack [get_full_name [[$end path] pin]]]
    report_checks -from $from -to $to -path_delay max -format full -digits 1 -fields {fanout cap slew}

    # The loops close in one cycle, with no multicycle path
    if {$slack < 0} {
        puts "FAIL: $label: negative slack"
        incr ::failures
    }
}

set roots [registers u_union {root_q}]
set sums [registers u_union {count_q radius_sum_q}]
set rows [registers u_labeler {prev_label_q carry_sum_q carry_carry_q next_label_q}]
puts "registers: [llength $roots] root, [llength $sums] sum, [llength $rows] labeler row"

# Every register of the three groups is clocked: the worst path of a group
# says nothing of a register that no clock reaches.
set clocked {}
foreach register [all_registers -clock [get_clocks clk]] {
    dict set clocked [get_full_name $register] 1
}
foreach register [concat $roots $sums $rows] {
    if {![dict exists $clocked [get_full_name $register]]} {
        puts "FAIL: [get_full_name $register] is not clocked by clk"
        incr failures
    }
}

worst "merge loop, u_union root to root" $roots $roots
worst "fold stage, into u_union sums" [all_registers] $sums
worst "row loop, u_labeler row registers" $rows $rows

if {$failures} {
    error "$failures loop reports failed"
}
