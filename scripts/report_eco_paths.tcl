# Worst setup and hold slack at each endpoint of a list, per corner
source $::env(SETUP)
load_stage $::env(DATABASE)
read_mode_sdc func
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}

set channel [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $channel]] \n]
close $channel
if {![llength $endpoints]} {
    error "no endpoints in $::env(ENDPOINTS)"
}
puts [format "%-48s %9s %9s %9s %9s" endpoint "setup ss" "hold ss" "setup ff" "hold ff"]
foreach name $endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    set row {}
    foreach corner {ss ff} {
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
            if {![llength $paths]} {
                error "$name has no $delay path at $corner"
            }
            lappend row [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
        }
    }
    lassign $row setup_ss hold_ss setup_ff hold_ff
    puts [format "%-48s %9s %9s %9s %9s" $name $setup_ss $hold_ss $setup_ff $hold_ff]
}
