# Placed database against its constraints, supplies and SRAM legality
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/3_2_stitch.odb
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Strict object queries
# A name in an SDC query that matches nothing is an error here, not a
# warning; each name of a list is looked up on its own.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options [lrange $args 0 end-1]
        set names [lindex $args end]
        if {"-quiet" ni $args && "-of_objects" ni $options && "-filter" ni $options} {
            foreach name $names {
                if {![llength [::strict_COMMAND -quiet {*}$options $name]]} {
                    error "COMMAND $name matches nothing"
                }
            }
        }
        return [::strict_COMMAND {*}$args]
    }]
}

# Constraints of the sign-off mode
set mode $::env(MODE)
if {[catch {read_mode_sdc $mode} message]} {
    fail "$mode SDC: $message"
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
set_wire_parasitics
estimate_parasitics -placement
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]} {
    fail "$mode: check_setup reports the items above"
}

# Unclocked registers
# Spare flip-flops have their clock pin on a tie net, so they are the only
# registers that may read as unclocked.
set report [file join [file dirname $::env(BUILD_DIR)/x] check_no_clock_$mode.rpt]
check_setup -verbose -no_clock > $report
set channel [open $report]
set spare_pins 0
foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There are \d+ unclocked} $line] || [string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)/CLK$} $line -> name]} {
        fail "$mode: unclocked register pin or unread line: $line"
        continue
    }
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
    if {![string match spare_* $name] || $driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
        fail "$mode: $name/CLK is unclocked and not a tied spare flip-flop"
        continue
    }
    incr spare_pins
}
close $channel
puts "$mode: $spare_pins spare flip-flops with the clock pin tied"

# SRAM placement
# Each SRAM is placed and fixed, lies inside the core on the manufacturing
# grid and on a site column, and overlaps no other SRAM. Its row is not
# checked: the floorplan puts SRAM signal pins on the M4 tracks, which moves
# the north SRAMs off the row grid (the floorplan check tests the tracks).
set core [$block getCoreArea]
set site_width [[find_site $site] getWidth]
set grid [[ord::get_db_tech] getManufacturingGrid]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site_width} {
        fail "$name is off the site columns"
    }
}
if {[llength $srams] != 4} {
    fail "[llength $srams] SRAMs, not 4"
}
for {set i 0} {$i < [llength $srams]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
        set a [[lindex $srams $i] getBBox]
        set b [[lindex $srams $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $srams $i] getName] overlaps [[lindex $srams $j] getName]"
        }
    }
}

# Supplies
# Every supply pin of every instance is on the net of its kind, and each
# net's grid is one connected piece. Cells reach the rails only once they
# are legalized, so the grid is checked here without them.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_pins < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    error "$failures checks failed in mode $mode"
}
puts "placement checks passed in mode $mode"
