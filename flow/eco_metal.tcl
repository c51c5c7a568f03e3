# Metal-only ECO on a routed database, from a patch of spare connections
# The patch file holds one command a line ('#' starts a comment):
#   use SPARE              a spare cell the patch may connect
#   cut INST/PIN           takes the pin off its net
#   connect INST/PIN NET   puts the pin on NET, made if new; a spare's input
#                          leaves its tie net first, any other pin must be free
#   clock SPARE NET        puts a spare flip-flop's CLK on the clock net NET
# No cell is added, removed, moved, resized or swapped, and only the nets
# whose pins changed are routed again.
source $::env(SETUP)
source flow/eco_route.tcl
load_stage $::env(BASE_DATABASE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Cells and nets of the base
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
}

# Patch
proc patch_pin {name} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        error "patch: $name is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        error "patch: $inst_name has no signal pin $pin_name"
    }
    return $iterm
}
proc is_spare {inst} {
    return [expr {[string match spare_* [$inst getName]] && ![string match spare_*_tie_* [$inst getName]]}]
}
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstDriverInst]
    return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}
# ODB refuses to connect a pin of a dont_touch cell or net, so what the
# patch touches is released and marked again at the end.
proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::released $object
    }
}

set released {}
set used {}
set cut_pins {}
set connections 0
global_route -start_incremental
set patch [open $::env(PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    set count [dict get {use 2 cut 2 connect 3 clock 3} $command]
    if {[llength $words] != $count} {
        error "patch line $line_number: '$line' takes [expr {$count - 1}] arguments"
    }
    switch $command {
        use {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL" || ![is_spare $inst] || ![$inst isDoNotTouch]} {
                error "patch line $line_number: [lindex $words 1] is not a spare cell"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    error "patch line $line_number: [lindex $words 1] is in use already"
                }
            }
            lappend used $inst
            release $inst
        }
        cut {
            set iterm [patch_pin [lindex $words 1]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "patch line $line_number: [lindex $words 1] is on no net"
            }
            release [$iterm getInst]
            release $net
            $iterm disconnect
            lappend cut_pins $iterm
            puts "cut [lindex $words 1] from [$net getName]"
        }
        connect - clock {
            set label [lindex $words 1][expr {$command eq "clock" ? "/CLK" : ""}]
            if {$command eq "clock"} {
                set iterm [patch_pin $label]
                if {![[[$iterm getInst] getMaster] isSequential]} {
                    error "patch line $line_number: [lindex $words 1] is not a flip-flop"
                }
            } else {
                set iterm [patch_pin [lindex $words 1]]
            }
            set inst [$iterm getInst]
            set old [$iterm getNet]
            if {[is_spare $inst]} {
                if {[lsearch -exact $used $inst] < 0} {
                    error "patch line $line_number: spare [$inst getName] is not named by a use line"
                }
                if {$old ne "NULL"} {
                    if {![tie_net $old]} {
                        error "patch line $line_number: $label is on [$old getName] already"
                    }
                    release $old
                    $iterm disconnect
                    puts "untied $label from [$old getName]"
                }
            } elseif {$old ne "NULL"} {
                error "patch line $line_number: $label is on [$old getName]; cut it first"
            }
            set net_name [lindex $words 2]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
                puts "new net $net_name"
            } elseif {[$net isSpecial]} {
                error "patch line $line_number: $net_name is a supply net"
            }
            if {$command eq "clock" && [$net getSigType] ne "CLOCK"} {
                set loads 0
                foreach load [$net getITerms] {
                    if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK"} {
                        incr loads
                    }
                }
                if {!$loads} {
                    error "patch line $line_number: $net_name clocks no flip-flop"
                }
            }
            release $net
            $iterm connect $net
            incr connections
            puts "connected $label to $net_name"
        }
    }
}
close $patch

# Every cut pin must be connected again, and a used spare must drive a load
foreach iterm $cut_pins {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] was cut and left open"
    }
}
foreach inst $used {
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
        }
    }
    if {!$driving} {
        error "spare [$inst getName] is used but drives nothing"
    }
}
foreach object $released {
    $object setDoNotTouch 1
}
puts "patch: [llength $used] spares used, [llength $cut_pins] pins cut, $connections connections made"

# Nothing but connections may have changed
set wrong 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        puts "ECO: new cell $name"
        incr wrong
        continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $insts_before $name]} {
        puts "ECO: $name changed from [dict get $insts_before $name] to $now"
        incr wrong
    }
}
if {[llength [$block getInsts]] != [dict size $insts_before]} {
    puts "ECO: [llength [$block getInsts]] cells, [dict size $insts_before] before"
    incr wrong
}
if {$wrong} {
    error "$wrong cells changed; a metal-only ECO changes connections alone"
}

# Nets to route again
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set touched $name 1
    }
}
puts "changed nets: [join [lsort [dict keys $touched]] { }]"

# Endpoints behind the pins that joined a net, for the slack report
# Followed through the combinational cells to register and SRAM inputs.
proc endpoints_behind {iterm} {
    set found {}
    set queue [list $iterm]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found "[$inst getName]/[[$pin getMTerm] getName]"
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue $load
                }
            }
        }
    }
    return $found
}
set endpoints {}
dict for {name flag} $touched {
    set old [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
    foreach iterm [[$block findNet $name] getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || [lsearch -exact $old $pin_name] >= 0} continue
        lappend endpoints {*}[endpoints_behind $iterm]
    }
}
set channel [open $::env(BUILD_DIR)/eco_endpoints.txt w]
puts $channel [join [lsort -unique $endpoints] \n]
close $channel
puts "endpoints behind the changed nets: [llength [lsort -unique $endpoints]]"
route_changed_nets touched eco_metal
puts "nets routed again: [dict size $touched]"

write_def $::env(BUILD_DIR)/6_final.def
save_stage $::env(BUILD_DIR)/6_final.odb
