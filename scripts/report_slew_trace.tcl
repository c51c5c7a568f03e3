# Slew of the pins over a threshold, traced back through the stages
#
# Run with no STAGE, the script opens one OpenROAD session per stage
# database given (PLACED, CTS, DESIGN, GRT, ROUTED, ECO, FINAL), times it
# at SS only, writes OUT/<stage>.tsv and then the table OUT/slew_trace.rst.
# Up to the clock tree the wires are placement estimates. GRT is routed
# globally again, and DESIGN takes the clock tree database through global
# route's first part, up to its repair_design and incremental route (saved
# to DESIGN_DB if set). ROUTED and ECO read ROUTED_SPEF, FINAL reads
# FINAL_SPEF, the sign-off's own extraction. The pins are those over
# THRESHOLD_PS (304) at the last stage unless PINS lists them, and
# SIGNOFF_REPORT adds the slews of a sign-off max_slew.rpt. PER_NET=1 keeps
# each net's worst pin, REUSE=1 keeps the stage tables already in OUT.

set script [file normalize [info script]]
set stage_order {PLACED CTS DESIGN GRT ROUTED ECO FINAL}
set stage_titles {
    PLACED placed CTS "clock tree" DESIGN "repair_design" GRT "global route"
    ROUTED "routed, extracted" ECO "Vt-swap ECO" FINAL "final, sign-off SPEF"
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_tsv {file} {
    set rows {}
    set handle [open $file]
    gets $handle header
    set columns [split $header \t]
    while {[gets $handle line] >= 0} {
        set row {}
        foreach column $columns value [split $line \t] {
            dict set row $column $value
        }
        dict set rows [dict get $row pin] $row
    }
    close $handle
    return $rows
}

# Pins of a sign-off max_slew.rpt or of a plain list
proc read_pin_list {file} {
    set pins {}
    set slews {}
    set handle [open $file]
    set plain 1
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew]} {
            set plain 0
            if {![dict exists $slews $pin]} {
                lappend pins $pin
                dict set slews $pin [expr {$slew * 1000.0}]
            }
        } elseif {$plain && [regexp {^\s*(\S+)\s*$} $line -> pin] && [string first / $pin] > 0} {
            lappend pins $pin
        }
    }
    close $handle
    return [list $pins $slews]
}

if {![info exists ::env(STAGE)]} {
    # Stage runner
    set out [env_or OUT ""]
    if {$out eq ""} {
        puts stderr "OUT is not set"
        exit 1
    }
    file mkdir $out
    set threads [env_or THREADS 4]
    set given {}
    foreach stage $stage_order {
        if {[env_or $stage ""] ne ""} {
            lappend given $stage
        }
    }
    if {![llength $given]} {
        puts stderr "no stage database given"
        exit 1
    }

    # The pin list comes from the last stage unless given.
    set signoff_slews {}
    if {[env_or SIGNOFF_REPORT ""] ne ""} {
        lassign [read_pin_list $::env(SIGNOFF_REPORT)] report_pins signoff_slews
        if {![llength $report_pins]} {
            puts stderr "no pin read from $::env(SIGNOFF_REPORT)"
            exit 1
        }
    }
    set pin_file [env_or PINS ""]
    set stages $given
    if {$pin_file eq ""} {
        set pin_file $out/pins.txt
        set last [lindex $given end]
        set stages [lrange $given 0 end-1]
        set env(STAGE) $last
        set env(PIN_OUT) $pin_file
        exec openroad -no_init -no_splash -exit -threads $threads $script > $out/$last.log 2>@1
        unset env(PIN_OUT)
    }
    if {![file exists $pin_file]} {
        puts stderr "no pin list $pin_file"
        exit 1
    }
    set env(PINS) $pin_file
    foreach stage $stages {
        if {[env_or REUSE 0] && [file exists $out/$stage.tsv]} continue
        set env(STAGE) $stage
        puts "stage $stage"
        exec openroad -no_init -no_splash -exit -threads $threads $script > $out/$stage.log 2>@1
    }
    unset -nocomplain env(STAGE)

    # Table
    set pins {}
    set handle [open $pin_file]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend pins [string trim $line]
        }
    }
    close $handle
    set tables {}
    foreach stage $given {
        if {![file exists $out/$stage.tsv]} {
            puts stderr "stage $stage wrote no $out/$stage.tsv"
            exit 1
        }
        dict set tables $stage [read_tsv $out/$stage.tsv]
    }
    set last [lindex $given end]
    # How a driver came about, from the names the repairs give their cells
    proc driver_origin {name} {
        foreach {pattern origin} {
            fanout* "fanout repeater" load_slew* "slew repeater" wire* "wire repeater"
            hold* "hold buffer" rebuffer* "setup rebuffer" split* "load split" clone* "setup clone"
        } {
            if {[string match $pattern $name]} {
                return $origin
            }
        }
        return netlist
    }
    set columns {Pin Net Driver Fanout "Length (um)" "Driver from"}
    foreach stage $given {
        lappend columns [dict get $stage_titles $stage]
    }
    if {[dict size $signoff_slews]} {
        lappend columns sign-off
    }
    set rows {}
    foreach pin $pins {
        set final [dict get $tables $last $pin]
        set row [list $pin [dict get $final net] "[dict get $final driver] ([dict get $final master])" \
            [dict get $final fanout] [dict get $final length]]
        set origin "[driver_origin [dict get $final driver]], before [dict get $stage_titles [lindex $given 0]]"
        foreach stage $given {
            if {[dict exists $tables $stage $pin] && [dict get $tables $stage $pin driver] eq [dict get $final driver]} {
                if {$stage ne [lindex $given 0]} {
                    set origin "[driver_origin [dict get $final driver]], [dict get $stage_titles $stage]"
                }
                break
            }
        }
        lappend row $origin
        foreach stage $given {
            set cell "-"
            if {[dict exists $tables $stage $pin]} {
                set entry [dict get $tables $stage $pin]
                set cell [dict get $entry slew]
                # A different driver than at the last stage is named.
                if {[dict get $entry driver] ne [dict get $final driver]} {
                    append cell " ([dict get $entry driver])"
                } elseif {[dict get $entry master] ne [dict get $final master]} {
                    append cell " ([dict get $entry master])"
                }
            }
            lappend row $cell
        }
        if {[dict size $signoff_slews]} {
            lappend row [expr {[dict exists $signoff_slews $pin] ? [format %.1f [dict get $signoff_slews $pin]] : "-"}]
        }
        lappend rows $row
    }

    # One row per net, its worst pin at the last stage, when PER_NET is set
    if {[env_or PER_NET 0]} {
        set worst {}
        set counts {}
        foreach pin $pins row $rows {
            set net [lindex $row 1]
            dict incr counts $net
            set slew [dict get $tables $last $pin slew]
            if {![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 0]} {
                dict set worst $net [list $slew $row]
            }
        }
        set rows {}
        dict for {net entry} $worst {
            set row [lindex $entry 1]
            lset row 0 "[lindex $row 0] (worst of [dict get $counts $net])"
            lappend rows $row
        }
    }

    # RST grid table
    set widths {}
    foreach column $columns {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    proc rule {widths char} {
        set line +
        foreach width $widths {
            append line [string repeat $char [expr {$width + 2}]] +
        }
        return $line
    }
    proc row_line {widths values} {
        set line |
        foreach width $widths value $values {
            append line " [format %-${width}s $value] |"
        }
        return $line
    }
    set handle [open $out/slew_trace.rst w]
    puts $handle ".. Written by scripts/report_slew_trace.tcl"
    puts $handle ""
    puts $handle [rule $widths -]
    puts $handle [row_line $widths $columns]
    puts $handle [rule $widths =]
    foreach row $rows {
        puts $handle [row_line $widths $row]
        puts $handle [rule $widths -]
    }
    close $handle
    puts "wrote $out/slew_trace.rst, [llength $rows] pins"
    exit 0
}

# One stage, at SS only
set env(CORNER) ss
source $::env(SETUP)
set stage $::env(STAGE)
load_stage $::env($stage)
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

switch $stage {
    PLACED - CTS {
        estimate_parasitics -placement
    }
    DESIGN - GRT {
        # The databases keep no global route, so it is routed again as the
        # global route stage does it.
        set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
        pin_access
        global_route
        estimate_parasitics -global_routing
        if {$stage eq "DESIGN"} {
            # The global route stage up to its repair_design
            set_max_fanout 32 [current_design]
            repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
            global_route -start_incremental
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            report_stage "after slew and load repair"
            if {[env_or DESIGN_DB ""] ne ""} {
                save_stage $::env(DESIGN_DB)
            }
        }
    }
    ROUTED - ECO {
        read_spef $::env(ROUTED_SPEF)
    }
    FINAL {
        read_spef $::env(FINAL_SPEF)
    }
    default {
        error "unknown stage $stage"
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc timing_pin {name} {
    return [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
}

# Pins over the threshold
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
foreach threshold {288 304 320} {
    set_max_transition $threshold [current_design]
    set over($threshold) [slew_violators]
    puts [format "%s: %d pins over %d ps" $stage [llength $over($threshold)] $threshold]
}
set_max_transition 1e6 [current_design]

if {[info exists ::env(PIN_OUT)]} {
    set threshold [env_or THRESHOLD_PS 304]
    set_max_transition $threshold [current_design]
    set pins [slew_violators]
    set_max_transition 1e6 [current_design]
    set handle [open $::env(PIN_OUT) w]
    foreach pin $pins {
        puts $handle $pin
    }
    close $handle
    puts "$stage: [llength $pins] pins over $threshold ps written to $::env(PIN_OUT)"
} else {
    set pins {}
    set handle [open $::env(PINS)]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend pins [string trim $line]
        }
    }
    close $handle
}

# Routed wire length in database units, or - without a wire
# dbWire getLength returns a pointer in Tcl, so the wire's paths are walked.
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $total
}

# Per pin: net, driver, fanout, routed length, wire capacitance, slews
set corner [sta::cmd_scene]
set dbu [$block getDefUnits]
set handle [open [env_or OUT .]/$stage.tsv w]
puts $handle [join {pin net driver master fanout length wire_cap_ff driver_slew slew} \t]
foreach name $pins {
    set pin [timing_pin $name]
    if {$pin eq ""} {
        puts $handle [join [list $name - - - - - - - -] \t]
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver -
    set master -
    set driver_slew -
    if {$driver_pin ne ""} {
        set driver_pin [lindex $driver_pin 0]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
        set driver [$inst getName]
        set master [[$inst getMaster] getName]
        set driver_slew [format %.1f [get_property $driver_pin slew_max]]
    }
    set db_net [sta::sta_to_db_net $net]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
    set length [routed_length $db_net]
    if {$length ne "-"} {
        set length [format %.1f [expr {double($length) / $dbu}]]
    }
    set wire_cap [format %.2f [expr {[$net wire_capacitance $corner max] * 1e15}]]
    puts $handle [join [list $name [get_full_name $net] $driver $master $fanout $length $wire_cap $driver_slew [format %.1f [get_property $pin slew_max]]] \t]
}
close $handle
puts "$stage: [llength $pins] pins traced"
