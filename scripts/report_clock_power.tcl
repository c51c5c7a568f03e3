# Clock power at TT by part of the tree and by clock gate

foreach variable {DATABASE SPEF POWER_TABLE ACTIVITY SETUP} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    if {![file readable $::env($variable)]} {
        error "$variable: cannot read $::env($variable)"
    }
}
set signoff_report ""
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
    set signoff_report $::env(SIGNOFF_REPORT)
    if {![file readable $signoff_report]} {
        error "SIGNOFF_REPORT: cannot read $signoff_report"
    }
}
set started [clock seconds]

# Stage at TT
# load_stage takes the thread count of the setup, which would override the
# one given on the command line.
set ::env(CORNER) tt
source $::env(SETUP)
set threads [thread_count]
load_stage $::env(DATABASE)
read_mode_sdc func
read_spef $::env(SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
source [file join [file dirname [info script]] clock_walk.tcl]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc rtl_gate {gate} {
    regsub {_clone[0-9]+$} [plain $gate] {} rtl
    return $rtl
}

proc timing_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Output of an instance or net
proc output_term {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Own and wire power of a cell
proc own_and_wire {cell} {
    lassign [dict get $cell power] internal switching leakage
    set wire [expr {[dict exists $cell wire_share] ? $switching * [dict get $cell wire_share] : 0.0}]
    return [list [expr {$internal + $leakage + $switching - $wire}] $wire]
}

# Clock tree from the clock ports
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    error "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set period [sta::time_ui_sta [get_property $clock period]]
set queue {}
set clock_ports {}
foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock source [get_full_name $source] is not a connected port"
    }
    lappend queue [list [$bterm getNet] 0]
    lappend clock_ports [get_full_name $source]
}

# OpenSTA gives every pin of a clock's network the clock's own activity
# and refuses any other, so gated branches would toggle every cycle. The
# clock goes once its period and port are known, and the port delays with
# it; the drivers and loads of the mode stay. The SDC is read as before the
# tree is built, since a port delay with a reference pin can be neither
# unset nor left behind a deleted clock (the timer crashes).
unset_input_delay -clock $clock [all_inputs]
unset_output_delay -clock $clock [all_outputs]
delete_clock $clock

set clock_nets {}
set cells {}
set registers {}
set srams {}
array set reached {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set net_name [$net getName]
    if {[info exists reached($net_name)]} {
        error "clock net $net_name is reached twice"
    }
    set reached($net_name) 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                error "clock net $net_name reaches $name/[[$iterm getMTerm] getName]"
            }
            set kind gate
        } elseif {[$master isBlock]} {
            dict lappend srams [clock_gate_of $iterm] $iterm
            continue
        } elseif {[$master isSequential]} {
            if {[dict exists $registers $name]} {
                error "register $name is clocked twice"
            }
            dict set registers $name [list $iterm [clock_gate_of $iterm]]
            continue
        } else {
            set inputs 0
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { incr inputs }
            }
            if {$inputs != 1} {
                error "clock net $net_name reaches $name ([$master getName]), not a buffer, gate or register"
            }
            set kind [expr {[string match clkload* $name] ? "load" : "buffer"}]
        }
        set output [output_term $inst]
        set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set above [clock_gate_of $iterm]
        if {$above eq "none"} {
            error "$name has no clock source above it"
        }
        dict set cells $name [dict create kind $kind master [$master getName] level [expr {$level + 1}] \
            gate [expr {$kind eq "gate" ? $name : $above}] input $iterm output $output]
        if {$output_net ne "NULL"} {
            lappend queue [list $output_net [expr {$level + 1}]]
        }
    }
}

# Buffer classes
array set drives_buffer {}
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "buffer"} continue
    set drives_buffer([[[dict get $cell input] getNet] getName]) 1
}
dict for {name cell} $cells {
    set gate [dict get $cell gate]
    if {$gate ne "port" && $gate ne $name} {
        dict set cells $name gate_level [expr {[dict get $cell level] - [dict get $cells $gate level]}]
    }
    if {[dict get $cell kind] ne "buffer"} continue
    set net [[dict get $cell output] getNet]
    if {$gate ne "port"} {
        set class gate_buffer
    } elseif {[info exists drives_buffer([$net getName])]} {
        set class trunk
    } else {
        set class leaf
    }
    dict set cells $name kind $class
}
if {![dict size $registers]} {
    error "no register on the clock tree"
}

# Power table
# Only the clock cells' rows are used, but every instance must have a
# well-formed row, so that a cut table stops the report.
set table [open $::env(POWER_TABLE)]
set header [split [gets $table] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "POWER_TABLE: unexpected header: $header"
}
array set table_row {}
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "POWER_TABLE line $line_number: [llength $fields] fields, expected 6"
    }
    foreach value [lrange $fields 2 5] {
        if {![string is double -strict $value]} {
            error "POWER_TABLE line $line_number: '$value' is not a number"
        }
    }
    set table_row([lindex $fields 0]) [lrange $fields 1 4]
}
close $table
if {$line_number < 2} {
    error "POWER_TABLE has no rows"
}
set missing {}
foreach inst [$block getInsts] {
    if {![info exists table_row([plain [$inst getName]])]} {
        lappend missing [plain [$inst getName]]
    }
}
if {[llength $missing]} {
    error "POWER_TABLE has no row for [llength $missing] of the database's instances, among them [lrange $missing 0 2]"
}
dict for {name cell} $cells {
    if {![info exists table_row([plain $name])]} {
        error "POWER_TABLE has no row for clock instance [plain $name]"
    }
    set row $table_row([plain $name])
    if {[lindex $row 0] ne [dict get $cell master]} {
        error "POWER_TABLE: [plain $name] is [lindex $row 0], the database has [dict get $cell master]"
    }
    dict set cells $name power [lrange $row 1 3]
}

# Workload activity
set activity_file [open $::env(ACTIVITY)]
array set activity {}
set line_number 0
while {[gets $activity_file line] >= 0} {
    incr line_number
    if {![string match {set "::so::activity(*} $line]} continue
    if {[catch {llength $line} words] || $words != 3
        || ![regexp {^::so::activity\((.+)\)$} [lindex $line 1] -> key]
        || [llength [lindex $line 2]] != 2
        || ![string is double -strict [lindex $line 2 0]]
        || ![string is double -strict [lindex $line 2 1]]} {
        error "ACTIVITY line $line_number cannot be parsed: [string range $line 0 120]"
    }
    set activity($key) [lindex $line 2]
}
close $activity_file
if {![array size activity]} {
    error "ACTIVITY sets no pin"
}

proc workload_activity {iterm} {
    set key "[plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
    if {![info exists ::activity($key)]} {
        error "ACTIVITY has no entry for $key"
    }
    return $::activity($key)
}

# Only the clock toggles
# Every pin but those of the clock nets is held still, and the clock nets
# take the workload's rate and duty, so that gated branches toggle as often
# as in the workload. Power is asked for only after every activity is set:
# an activity set later does not reach the activities already found.
set_power_activity -input -density 0 -duty 0
set density_unit [sta::time_ui_sta 1]
foreach port $clock_ports {
    if {![info exists activity($port)]} {
        error "ACTIVITY has no entry for port $port"
    }
    lassign $activity($port) rate duty
    set_power_activity -input_ports [get_ports $port] -density [expr {$rate * $density_unit}] -duty $duty
}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        lassign [workload_activity $iterm] rate duty
        set_power_activity -pins [timing_pin $iterm] -density [expr {$rate * $density_unit}] -duty $duty
    }
}

# Register clock pins
set register_clock_power {}
set still_pins 0
dict for {name register} $registers {
    lassign $register iterm gate
    set clock_pin [timing_pin $iterm]
    lassign [get_property $clock_pin activity] rate duty origin
    if {$origin ne "user"} {
        error "[get_full_name $clock_pin] takes its activity from '$origin', not from the workload"
    }
    set inst [$iterm getInst]
    foreach term [$inst getITerms] {
        if {$term eq $iterm || [$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} continue
        set pin [timing_pin $term]
        if {[lindex [get_property $pin activity] 0] != 0} {
            error "[get_full_name $pin] toggles in the clock-only analysis"
        }
        incr still_pins
    }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
    if {$switching != 0} {
        error "[plain [$inst getName]] has switching power $switching W with only the clock toggling"
    }
    dict set register_clock_power $name $internal
}

# Own run against the table on the buffers
# The gates are left out: their enables are still here.
set own_buffers 0.0
set table_buffers 0.0
dict for {name cell} $cells {
    if {[dict get $cell kind] eq "gate"} continue
    set own [sta::instance_power [sta::find_instance $name] $scene]
    set own_buffers [expr {$own_buffers + [lindex $own 3]}]
    set table_buffers [expr {$table_buffers + [tcl::mathop::+ {*}[dict get $cell power]]}]
}
set own_gap [expr {abs($own_buffers - $table_buffers) / $table_buffers}]
if {$own_gap > 0.01} {
    error [format "clock-only run gives the buffers %.4f mW, the table %.4f mW" \
        [expr {$own_buffers * 1e3}] [expr {$table_buffers * 1e3}]]
}

# Wire and pin capacitance of the clock nets
# A net's switching power is charged to its driver and is split here by
# wire (SPEF) against load pin capacitance (Liberty, TT). Power per farad
# and toggle must be the same on every net, or the table was computed with
# other capacitances than these.
set wire_capacitance 0.0
set pin_capacitance 0.0
set energy_factors {}
set port_nets {}
set driven_nets 0
foreach net $clock_nets {
    set driver [output_term $net]
    if {$driver eq "NULL"} {
        if {![llength [$net getBTerms]]} {
            error "clock net [$net getName] has no driver"
        }
        lappend port_nets $net
        continue
    }
    set timing_net [[timing_pin $driver] net]
    set wire [$timing_net wire_capacitance $scene max]
    set pins [$timing_net pin_capacitance $scene max]
    if {$wire + $pins <= 0} {
        error "clock net [$net getName] has no capacitance"
    }
    set name [[$driver getInst] getName]
    set switching [lindex [dict get $cells $name power] 1]
    set rate [lindex [workload_activity $driver] 0]
    if {$rate > 0} {
        lappend energy_factors [expr {$switching / (($wire + $pins) * $rate)}]
    }
    dict set cells $name wire_share [expr {$wire / ($wire + $pins)}]
    incr driven_nets
    set wire_capacitance [expr {$wire_capacitance + $wire}]
    set pin_capacitance [expr {$pin_capacitance + $pins}]
}
set energy_factors [lsort -real $energy_factors]
set energy_factor [lindex $energy_factors [expr {[llength $energy_factors] / 2}]]
set energy_spread [expr {([lindex $energy_factors end] - [lindex $energy_factors 0]) / $energy_factor}]
if {$energy_spread > 0.02} {
    error [format "power per capacitance and toggle varies by %.1f%% over the clock nets" [expr {100 * $energy_spread}]]
}

# Parts of the clock power
set part_names {registers trunk leaf gate_buffer gate load wire}
foreach part $part_names {
    set part_power($part) {0.0 0.0 0.0}
    set part_count($part) 0
}
set part_count(registers) [dict size $registers]
set register_total [tcl::mathop::+ {*}[dict values $register_clock_power]]
set part_power(registers) [list $register_total 0.0 0.0]
foreach class {trunk leaf gate_buffer gate load} {
    set wire_by_driver($class) 0.0
}
dict for {name cell} $cells {
    lassign [dict get $cell power] internal switching leakage
    set wire [lindex [own_and_wire $cell] 1]
    set class [dict get $cell kind]
    lassign $part_power($class) sum_internal sum_switching sum_leakage
    set part_power($class) [list [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching - $wire}] [expr {$sum_leakage + $leakage}]]
    incr part_count($class)
    set wire_by_driver($class) [expr {$wire_by_driver($class) + $wire}]
    lset part_power(wire) 1 [expr {[lindex $part_power(wire) 1] + $wire}]
}

# Table of parts
puts ""
puts "== Clock power at TT on the workload, by part"
puts "Cells: internal, switching (pin share) and leakage from [file tail $::env(POWER_TABLE)]."
puts "Register clock pins: own analysis at TT on [file tail $::env(SPEF)] with only the clock"
puts "nets toggling (workload rate and duty on every clock pin, every other pin 0); the"
puts "registers' internal power."
puts [format "%-22s %6s %10s %10s %10s %10s %6s" part count internal_mW switch_mW leakage_mW total_mW share]
set grand_total 0.0
foreach part $part_names {
    set grand_total [expr {$grand_total + [tcl::mathop::+ {*}$part_power($part)]}]
}
set labels {registers "register clock pins" trunk "trunk buffers" leaf "leaf buffers" \
    gate_buffer "gate buffers" gate "clock gates (ICG)" load "dummy loads" wire "clock wire"}
foreach part $part_names {
    lassign $part_power($part) internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    puts [format "%-22s %6s %10.4f %10.4f %10.4f %10.4f %5.1f%%" [dict get $labels $part] \
        [expr {$part eq "wire" ? $driven_nets : $part_count($part)}] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
        [expr {$total * 1e3}] [expr {100 * $total / $grand_total}]]
}
puts [format "%-22s %6s %10s %10s %10s %10.4f" total "" "" "" "" [expr {$grand_total * 1e3}]]
set cells_total [expr {$grand_total - $register_total}]
puts [format "clock cells and wire (everything but the register clock pins): %.4f mW" [expr {$cells_total * 1e3}]]
puts [format "clock wire by driver, mW: trunk %.4f, leaf %.4f, gate buffers %.4f, gates %.4f" \
    [expr {$wire_by_driver(trunk) * 1e3}] [expr {$wire_by_driver(leaf) * 1e3}] \
    [expr {$wire_by_driver(gate_buffer) * 1e3}] [expr {$wire_by_driver(gate) * 1e3}]]
puts [format "clock nets driven by cells: wire %.1f fF, load pins %.1f fF (wire %.1f%%)" \
    [expr {$wire_capacitance * 1e15}] [expr {$pin_capacitance * 1e15}] \
    [expr {100 * $wire_capacitance / ($wire_capacitance + $pin_capacitance)}]]
puts [format "switching power per capacitance and toggle: %.4g J/F (half V squared), spread %.2f%% over %d nets" \
    $energy_factor [expr {100 * $energy_spread}] [llength $energy_factors]]
foreach net $port_nets {
    set timing_net [sta::find_net [$net getName]]
    set capacitance [$timing_net capacitance $scene max]
    set rate [lindex $activity([[lindex [$net getBTerms] 0] getName]) 0]
    puts [format "not in the table: port net %s, %.1f fF, %.4f mW at the same half V squared" \
        [$net getName] [expr {$capacitance * 1e15}] [expr {$energy_factor * $capacitance * $rate * 1e3}]]
}
puts [format "clock-only run against the table on buffers and dummy loads: %.4f and %.4f mW" \
    [expr {$own_buffers * 1e3}] [expr {$table_buffers * 1e3}]]
puts "register pins other than the clock found still: $still_pins"

# Sign-off clock group
if {$signoff_report ne ""} {
    set report [open $signoff_report]
    set text [read $report]
    close $report
    if {![regexp {"clock_power_mw":\s*([-+0-9.eE]+)} $text -> signoff_clock]} {
        error "SIGNOFF_REPORT has no clock_power_mw"
    }
    set gap [expr {($cells_total * 1e3 - $signoff_clock) / $signoff_clock}]
    puts [format "sign-off clock group %.4f mW, clock cells and wire here %.4f mW (%+.2f%%)" \
        $signoff_clock [expr {$cells_total * 1e3}] [expr {100 * $gap}]]
    if {abs($gap) > 0.03} {
        error "the clock cells differ from the sign-off clock group by more than 3%"
    }
} else {
    puts "sign-off clock group: not compared (SIGNOFF_REPORT not given)"
}

# Buffers by level
set level_counts {}
dict for {name cell} $cells {
    set class [dict get $cell kind]
    if {$class eq "gate"} continue
    if {[dict exists $cell gate_level]} {
        set class [expr {$class eq "load" ? "gate_load" : $class}]
        set key [list $class [dict get $cell gate_level] [dict get $cell master]]
    } else {
        set key [list $class [dict get $cell level] [dict get $cell master]]
    }
    dict incr level_counts $key
}
puts ""
puts "== Clock buffers by level"
puts "level: from the clock port (its root buffer is 1); gate_buffer and gate_load: from the"
puts "clock gate (the cell on its output is 1)."
puts [format "%-12s %5s %-28s %6s" class level cell count]
foreach class {trunk leaf gate_buffer load gate_load} {
    foreach key [lsort -index 1 -integer [lsort -index 2 [dict keys $level_counts [list $class *]]]] {
        lassign $key class level master
        puts [format "%-12s %5d %-28s %6d" $class $level $master [dict get $level_counts $key]]
    }
}

# Branches of the sinks on a net
proc sink_branches {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $::registers $name] || [[[$iterm getInst] getMaster] isBlock]} {
            lappend found "(free clock)"
        } elseif {[dict exists $::cells $name] && [dict get $::cells $name kind] eq "gate"} {
            lappend found [rtl_gate $name]
        }
    }
    return $found
}

# Leaf buffers by load
set leaf_drives {}
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "leaf"} continue
    set what {}
    foreach branch [sink_branches [[dict get $cell output] getNet]] {
        lappend what [expr {$branch eq "(free clock)" ? "registers" : "gates"}]
    }
    set what [join [lsort -unique $what] " and "]
    set own [lindex [own_and_wire $cell] 0]
    if {![dict exists $leaf_drives $what]} {
        dict set leaf_drives $what {0 0.0}
    }
    lassign [dict get $leaf_drives $what] count power
    dict set leaf_drives $what [list [incr count] [expr {$power + $own}]]
}
dict for {what entry} $leaf_drives {
    lassign $entry count power
    puts [format "leaf buffers driving %s: %d, %.4f mW without their wire" \
        [expr {$what eq "" ? "only dummy loads" : $what}] $count [expr {$power * 1e3}]]
}
# Delay buffers
set delay_count 0
set delay_power 0.0
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "trunk" || ![string match delaybuf* $name]} continue
    incr delay_count
    set delay_power [expr {$delay_power + [lindex [own_and_wire $cell] 0]}]
}
puts [format "trunk buffers named delaybuf*: %d, %.4f mW without their wire" $delay_count [expr {$delay_power * 1e3}]]

# Registers by clock gate
set gate_of_rtl {}
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "gate"} continue
    dict lappend gate_of_rtl [rtl_gate $name] $name
}
set registers_of {}
dict for {name register} $registers {
    dict lappend registers_of [lindex $register 1] $name
}
foreach gate [dict keys $registers_of] {
    if {$gate ne "port" && ![dict exists $cells $gate]} {
        error "registers below $gate, which is not a clock gate of the tree"
    }
}

proc count_of {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [llength [dict get $dictionary $key]] : 0}]
}

proc pulses_per_cycle {iterm} {
    return [expr {[lindex [workload_activity $iterm] 0] * $::period / 2}]
}

# Gate instances
puts ""
puts "== Registers by clock gate instance"
puts "enabled: duty of the ENA net in the workload activity (fraction of time ENA is high);"
puts "pulses: clock pulses per cycle on GCLK in the workload activity."
puts [format "%-40s %-34s %9s %5s %7s %6s %8s %8s" gate rtl_gate registers srams buffers loads enabled pulses]
set free_count [count_of $registers_of port]
puts [format "%-40s %-34s %9d %5d %7s %6s %8s %8.4f" "(free clock)" "" $free_count [count_of $srams port] "" "" "" \
    [expr {[lindex $activity([lindex $clock_ports 0]) 0] * $period / 2}]]
set below {}
dict for {name cell} $cells {
    set gate [dict get $cell gate]
    if {$gate eq "port" || $gate eq $name} continue
    dict incr below [list $gate [dict get $cell kind]]
}
foreach rtl [lsort [dict keys $gate_of_rtl]] {
    foreach gate [lsort -dictionary [dict get $gate_of_rtl $rtl]] {
        set cell [dict get $cells $gate]
        set enable_term [[[dict get $cell input] getInst] findITerm ENA]
        set buffers [expr {[dict exists $below [list $gate gate_buffer]] ? [dict get $below [list $gate gate_buffer]] : 0}]
        set loads [expr {[dict exists $below [list $gate load]] ? [dict get $below [list $gate load]] : 0}]
        puts [format "%-40s %-34s %9d %5d %7d %6d %8.4f %8.4f" [plain $gate] $rtl [count_of $registers_of $gate] \
            [count_of $srams $gate] $buffers $loads [lindex [workload_activity $enable_term] 1] \
            [pulses_per_cycle [dict get $cell output]]]
    }
}

# RTL gates with their copies
set rtl_rows {}
dict for {rtl gates} $gate_of_rtl {
    set count 0
    set sram_count 0
    set duties {}
    set pulses {}
    foreach gate $gates {
        incr count [count_of $registers_of $gate]
        incr sram_count [count_of $srams $gate]
        set cell [dict get $cells $gate]
        lappend duties [lindex [workload_activity [[[dict get $cell input] getInst] findITerm ENA]] 1]
        lappend pulses [pulses_per_cycle [dict get $cell output]]
    }
    set duty [lindex $duties 0]
    foreach other $duties {
        if {abs($other - $duty) > 1e-6} {
            error "copies of $rtl have ENA duties [lsort -unique $duties]"
        }
    }
    set unit [expr {[string first . $rtl] > 0 ? [lindex [split $rtl .] 0] : "(top)"}]
    lappend rtl_rows [list $rtl $unit [llength $gates] $count $sram_count $duty \
        [expr {[tcl::mathop::+ {*}$pulses] / [llength $pulses]}] [expr {$count * $duty}]]
}
set free_pulses [expr {[lindex $activity([lindex $clock_ports 0]) 0] * $period / 2}]
lappend rtl_rows [list "(free clock)" "" "" $free_count [count_of $srams port] 1.0 $free_pulses $free_count]
puts ""
puts "== RTL clock gates, copies grouped, by registers x enabled share"
puts "enabled: duty of the ENA net in the workload activity (fraction of time ENA is high)."
puts [format "%-34s %-18s %6s %9s %5s %8s %8s %10s" rtl_gate unit copies registers srams enabled pulses reg_x_enabled]
foreach row [lsort -real -decreasing -index 7 $rtl_rows] {
    lassign $row rtl unit copies count sram_count duty pulses weighted
    puts [format "%-34s %-18s %6s %9d %5d %8.4f %8.4f %10.1f" $rtl $unit $copies $count $sram_count $duty $pulses $weighted]
}
# Units
set units {}
foreach row $rtl_rows {
    lassign $row rtl unit copies count sram_count duty pulses weighted
    if {$unit eq ""} continue
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0.0}
    }
    lassign [dict get $units $unit] gates total weighted_total
    dict set units $unit [list [incr gates] [incr total $count] [expr {$weighted_total + $weighted}]]
}
puts [format "%-18s %9s %9s %10s" unit rtl_gates registers reg_x_enabled]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] gates count weighted
    puts [format "%-18s %9d %9d %10.1f" $unit $gates $count $weighted]
}

# Power by RTL clock gate
# A gated branch is its gates, the buffers and dummy loads below them, the
# wire of its nets and its registers' clock pins. Its feed is its part of
# the free leaf buffers that drive its gates: a leaf's power, with its wire
# and the dummy loads on its net, is split evenly over the gates and
# registers it drives. The trunk above the leaves feeds every branch and
# stays a row of its own.
proc add_power {branch field value} {
    if {![dict exists $::branch_power $branch]} {
        dict set ::branch_power $branch {feed 0.0 gates 0.0 buffers 0.0 wire 0.0 pins 0.0}
    }
    dict set ::branch_power $branch $field [expr {[dict get $::branch_power $branch $field] + $value}]
}

set branch_power {}
dict for {name cell} $cells {
    set class [dict get $cell kind]
    lassign [own_and_wire $cell] own wire
    set gate [dict get $cell gate]
    if {$gate ne "port"} {
        add_power [rtl_gate $gate] [expr {$class eq "gate" ? "gates" : "buffers"}] $own
        add_power [rtl_gate $gate] wire $wire
        continue
    }
    set leaf_net NULL
    if {$class eq "leaf"} {
        set leaf_net [[dict get $cell output] getNet]
    } elseif {$class eq "load"} {
        set driver [output_term [[dict get $cell input] getNet]]
        if {$driver ne "NULL" && [dict get $cells [[$driver getInst] getName] kind] eq "leaf"} {
            set leaf_net [$driver getNet]
        }
    }
    set sinks [expr {$leaf_net eq "NULL" ? {} : [sink_branches $leaf_net]}]
    if {![llength $sinks]} {
        add_power "(trunk)" buffers $own
        add_power "(trunk)" wire $wire
        continue
    }
    foreach branch $sinks {
        if {$branch eq "(free clock)"} {
            add_power $branch buffers [expr {$own / [llength $sinks]}]
            add_power $branch wire [expr {$wire / [llength $sinks]}]
        } else {
            add_power $branch feed [expr {($own + $wire) / [llength $sinks]}]
        }
    }
}
dict for {name register} $registers {
    set gate [lindex $register 1]
    add_power [expr {$gate eq "port" ? "(free clock)" : [rtl_gate $gate]}] pins [dict get $register_clock_power $name]
}
# Table of branches
set rows {}
set branch_total 0.0
dict for {branch sums} $branch_power {
    set total [tcl::mathop::+ {*}[dict values $sums]]
    set branch_total [expr {$branch_total + $total}]
    lappend rows [list $branch $sums $total]
}
if {abs($branch_total - $grand_total) > 1e-6 * $grand_total} {
    error "the branches add up to [expr {$branch_total * 1e3}] mW, the parts to [expr {$grand_total * 1e3}] mW"
}
set rtl_info {}
foreach row $rtl_rows {
    dict set rtl_info [lindex $row 0] $row
}
puts ""
puts "== Clock power by RTL clock gate, uW"
puts "feed: its part of the free leaf buffers, their wire and dummy loads; gates: the ICG"
puts "copies; buffers: buffers and dummy loads below them; wire: wire share of the branch's"
puts "nets; pins: register clock pins (clock-only analysis)."
puts [format "%-34s %-16s %9s %8s %9s %9s %9s %9s %9s %9s %6s" branch unit registers enabled \
    feed gates buffers wire pins total share]
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row branch sums total
    set unit ""
    set count ""
    set duty ""
    if {[dict exists $rtl_info $branch]} {
        set gate_row [dict get $rtl_info $branch]
        set unit [lindex $gate_row 1]
        set count [lindex $gate_row 3]
        set duty [format %.4f [lindex $gate_row 5]]
    }
    set values [lmap field {feed gates buffers wire pins} {expr {[dict get $sums $field] * 1e6}}]
    puts [format "%-34s %-16s %9s %8s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %5.1f%%" $branch $unit $count $duty \
        {*}$values [expr {$total * 1e6}] [expr {100 * $total / $grand_total}]]
}
puts [format "%-34s %-16s %9s %8s %9s %9s %9s %9s %9s %9.2f" total "" "" "" "" "" "" "" "" [expr {$branch_total * 1e6}]]
puts ""
puts "report_clock_power: [expr {[clock seconds] - $started}] s"
