# Walks back from a clock pin through buffers and inverters to the first
# clock gate, port or dead end. Returns the gate's instance name, "port"
# or "none". Sourced by the clock reports.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return port }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term; break }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term; break }
        }
        if {$input eq "NULL"} { return none }
        set net [$input getNet]
    }
    return none
}
