# Port timing of a Liberty view against the block's flat timing, at one corner
#
# SIDE=flat times the final database with its SPEF and the functional SDC as
# the views are written (no input driver), and writes each port group's
# worst setup and hold slack, the clock arrival at the register that the
# port budgets refer to, and a top netlist holding one instance of the block.
# SIDE=model times that top with the Liberty view alone, under the same
# budgets moved onto an ideal clock, and prints both sides. Flat timing
# refers a budget to the reference register's derated arrival, the late one
# in setup and the early one in hold, at inputs and outputs alike, so the
# model side takes the same figures.
#
# With NOMINAL=1 the flat side sets every derate to 1. write_timing_model
# writes nominal arcs, so this tells the part of a difference that comes
# from the on-chip-variation derate from the rest. The flat side
# runs in openroad, the model side in sta. Fails when a group
# has no path on either side.
source $::env(SETUP)
set corner $::env(CORNER)
set nominal [expr {[info exists ::env(NOMINAL)] && $::env(NOMINAL) eq "1"}]
set label [expr {$nominal ? "${corner}_nominal" : $corner}]
set views $::env(BUILD_DIR)/views
set work $::env(BUILD_DIR)/compare_views
file mkdir $work
set groups {
    trk     {in  {trk_valid trk_eoe trk_data[*]}}
    rst_n   {in  rst_n}
    trig    {out {trig_valid trig_data[*]}}
}

proc group_slacks {ports direction} {
    set result {}
    foreach side {max min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from [get_ports $ports] -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_ports $ports] -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
            error "no $side path [expr {$direction eq "in" ? "from" : "to"}] $ports"
        }
        lappend result [expr {[[lindex $ends 0] slack] * 1e12}]
    }
    return $result
}

if {$::env(SIDE) eq "flat"} {
    load_stage $::env(BUILD_DIR)/6_final.odb
    set ::clock_tree_built 1
    set ::dtc_views 1
    read_mode_sdc func
    if {$nominal} {
        foreach type {-cell_delay -net_delay} {
            set_timing_derate -early 1.0 $type
            set_timing_derate -late 1.0 $type
        }
        set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro_name]
        set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro_name]
    }
    set_propagated_clock [all_clocks]
    read_spef $views/$design_name.spef

    # Clock arrival at the register the port budgets refer to
    if {![info exists ::outside]} {
        error "the SDC left no reference register in ::outside"
    }
    set reference [lindex $::outside end]
    sta::worst_slack_cmd max
    set rising [clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
    set mean_ps [expr {[dict get $rising clk $corner] * 1e12}]
    set vertex [lindex [$reference vertices] 0]
    set late_ps [expr {[dict get [::clock_arrival::edges $vertex rise max] [list clk $corner rise]] * 1e12}]
    set early_ps [expr {[dict get [::clock_arrival::edges $vertex rise min] [list clk $corner rise]] * 1e12}]

    set out [open $work/flat_$label.txt w]
    puts $out "mean_arrival $mean_ps"
    puts $out "late_arrival $late_ps"
    puts $out "early_arrival $early_ps"
    foreach {name entry} $groups {
        lassign $entry direction ports
        puts $out "$name [group_slacks $ports $direction]"
    }
    close $out

    # Top netlist around one instance of the block
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [sta::port_direction $port]
        if {$direction ni {input output inout}} continue
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
            dict set buses $base [list $direction $width]
        } else {
            dict set buses $name [list $direction 0]
        }
    }
    set top [open $work/top.v w]
    puts $top "module top ([join [dict keys $buses] {, }]);"
    dict for {name entry} $buses {
        lassign $entry direction width
        set kind [dict get {input input output output inout inout} $direction]
        puts $top [expr {$width ? "  $kind \[[expr {$width - 1}]:0\] $name;" : "  $kind $name;"}]
    }
    puts $top "  $design_name block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $top "endmodule"
    close $top
    exit
}

# Model side
set flat {}
set channel [open $work/flat_$label.txt]
foreach line [split [string trim [read $channel]] \n] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $channel
set mean [dict get $flat mean_arrival]
set late [dict get $flat late_arrival]
set early [dict get $flat early_arrival]

read_liberty $views/${design_name}_$corner.lib
read_verilog $work/top.v
link_design top
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set inputs [get_ports {trk_valid trk_eoe trk_data[*] rst_n}]
set_input_delay -clock clk -max [expr {470 + $late}] $inputs
set_input_delay -clock clk -min $early $inputs
set outputs [get_ports {trig_valid trig_data[*]}]
set_output_delay -clock clk -max [expr {588 - $late}] $outputs
set_output_delay -clock clk -min [expr {-$early}] $outputs

puts [format "corner %s, %s flat timing, clock arrival at the budgets' reference register %.1f ps (early %.1f, late %.1f)" \
    $corner [expr {$nominal ? "nominal" : "derated"}] $mean $early $late]
puts [format "%-8s %10s %10s %10s   %10s %10s %10s" group "setup flat" model difference "hold flat" model difference]
foreach {name entry} $groups {
    lassign $entry direction ports
    lassign [dict get $flat $name] flat_setup flat_hold
    lassign [group_slacks $ports $direction] model_setup model_hold
    puts [format "%-8s %10.1f %10.1f %10.1f   %10.1f %10.1f %10.1f" $name $flat_setup $model_setup \
        [expr {$model_setup - $flat_setup}] $flat_hold $model_hold [expr {$model_hold - $flat_hold}]]
}
