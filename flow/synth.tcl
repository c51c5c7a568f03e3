# Synthesis of dtc_engine with Yosys (yosys -c flow/synth.tcl)
yosys -import
source $::env(SETUP)

set out_dir $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set synth_libs [corner_libs ss]

foreach lib [concat $synth_libs $lib_dir/$macro_name.lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Coarse synthesis, kept hierarchical
# Modules stay apart until after mapping so that every cell name carries its
# instance path, which the floorplan uses to size and fill its regions.
# These are the coarse steps of synth -booth, with memory -nowiden so that
# memory_share keeps the ports of register arrays one word wide. A widened
# array is mapped to flops named after its wide words (entry_q[1][863] holds
# entry_q[15][107]), while the RTL check pairs registers by name, word by word
# as the arrays are declared.
synth -top $design_name -run :coarse
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $design_name -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean

# Clock gates, one per enable group
clockgate -pos $inferred_gate ENA:CLK:GCLK -min_net_size 4

# Flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops and logic on the slow corner
set seq_lib [lsearch -inline -all $synth_libs *SEQ_LVT_SS*]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_libs {}
foreach lib $synth_libs {
    if {[string match *_LVT_SS_* $lib]} {
        lappend abc_libs -liberty $lib
    }
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

# Cell names
# Mapped cells get public names inside their modules, so that flattening
# prefixes them with the instance path.
yosys rename -enumerate -pattern g% t:*

# Instance map
# Each instance of a design module is listed with its module, for the floorplan.
set children {}
foreach module [split [string trim [tee -q -s result.string ls]] "\n"] {
    set module [string trim $module]
    if {$module eq "" || [string match *modules:* $module]} continue
    foreach line [split [string trim [tee -q -s result.string select -list t:$module]] "\n"] {
        if {$line eq ""} continue
        set slash [string first / $line]
        dict lappend children [string range $line 0 [expr {$slash - 1}]] [list [string range $line [expr {$slash + 1}] end] $module]
    }
}

proc list_instances {channel children module prefix} {
    if {![dict exists $children $module]} return
    foreach child [dict get $children $module] {
        lassign $child cell type
        puts $channel "$prefix$cell $type"
        list_instances $channel $children $type "$prefix$cell."
    }
}

set channel [open $out_dir/instances.txt w]
list_instances $channel $children $design_name ""
close $channel

tee -o $out_dir/synth_stat.txt stat -top $design_name {*}$abc_libs

flatten
opt_clean -purge

# Test enable of the inferred clock gates
# clockgate leaves SE open; it is joined to scan_en so that the gated
# registers shift.
yosys cd $design_name
foreach line [split [string trim [tee -q -s result.string select -list t:$inferred_gate]] "\n"] {
    if {$line eq ""} continue
    set cell [string range $line [expr {[string first / $line] + 1}] end]
    connect -port $cell SE scan_en
}
yosys cd ..

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat_flat.txt stat {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
