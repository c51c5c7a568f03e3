# Scan flop swap on the synthesized netlist
source $::env(SETUP)
set_thread_count $threads
load_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net in the netlist"
}

# DFFHQN to SDFH
# Both have only an inverted output (QN follows !D, or !SI while shifting),
# so the functional logic is unchanged. Each scan flop inverts the chain,
# which the stitch records per chain. The flop keeps its instance name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> plain flavour]} continue
    set scan_name [dict get $scan_cell_map $plain]_ASAP7_75t_$flavour
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan master $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left without a scan twin
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "not swapped: [$inst getName] ([$master getName])"
        incr left
    }
}
puts "scan flops: $swapped, other sequential cells: $left"
if {$left} {
    error "$left flops have no scan twin"
}

save_stage $::env(BUILD_DIR)/2_1_scan.odb
