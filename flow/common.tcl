# Flow library for ASAP7 blocks: libraries, corners and stage procedures

proc corner_libs {corner} {
    global lib_dir vt_flavours vt_names macro_name
    set code [dict get {ss SS ff FF tt TT} $corner]
    set libs {}
    foreach flavour $vt_flavours {
        set vt [dict get $vt_names $flavour]
        foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$version
        }
    }
    return $libs
}

# Reads the libraries for both analysis corners and the physical views.
proc load_libraries {} {
    global tech_lef cell_lefs macro_lef lib_dir macro_name platform_dir
    source $platform_dir/liberty_suppressions.tcl

    # The RVT fast view of a few XOR and half-adder cells lacks arcs that the
    # slow view has; the warning repeats for every cell.
    suppress_message STA 1111
    # A view of the block is written with one corner loaded (CORNER=ss or
    # ff): with both loaded, the fast view takes the slow clock-to-output.
    set corners {ss ff}
    if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
        set corners [list $::env(CORNER)]
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }

        # Only a typical view of the SRAM exists, and both corners use it.
        read_liberty -corner $corner $lib_dir/$macro_name.lib
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
}

# Partial placement blockages over the SRAM pin gaps that place.tcl keeps on
# the block. The caller destroys them before legalization.
proc pin_gap_blockages {} {
    global pin_gap_density
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block pin_gaps]
    if {$property eq "NULL"} {
        error "the block has no pin gaps"
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set blockages {}
    foreach {left right} [$property getValue] {
        set blockage [odb::dbBlockage_create $block $left [$core yMin] $right [$core yMax]]
        $blockage setMaxDensity $pin_gap_density
        lappend blockages $blockage
        puts [format "pin gap x %.2f .. %.2f um at %s%% of the placement density" \
            [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $pin_gap_density]
    }
    return $blockages
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "no site $name"
}

proc load_stage {odb} {
    global threads
    set_thread_count $threads
    load_libraries
    read_db $odb
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Wire parasitics for estimates
# The fitted model takes its per-layer values from the extraction of a routed
# run (scripts/fit_wire_rc.py on r8, SS). Its wire resistance is lower than
# the platform's on M2 and M3, its capacitance 6 to 24% higher on every
# layer. The placement estimate, which sees no vias, takes the routed nets'
# total resistance over their length, vias included: 50.2 ohm/um for data
# nets and 45.7 for the clock, against the platform's 32.3 and 19.3 (M5).
# The platform model stays for comparison (scripts/report_wire_gap.tcl).
proc set_wire_parasitics {{model fitted}} {
    global platform_dir
    source $platform_dir/setRC.tcl
    if {$model eq "platform"} {
        set_wire_rc -clock -layer M5
        return
    }
    foreach {layer resistance capacitance} {
        M2 0.02974 0.1957
        M3 0.03130 0.1828
        M4 0.01801 0.2152
        M5 0.01898 0.2010
        M6 0.01187 0.2020
        M7 0.01250 0.1821
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} {V1 0.0175 V2 0.0177 V3 0.0177 V4 0.0123 V5 0.0122 V6 0.0086} {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance 0.0502 -capacitance 0.1955
    set_wire_rc -clock -resistance 0.0457 -capacitance 0.1950
}

# Reads the SDC of one mode. The flow's own mode is the functional one with
# its free ports taken out of case analysis, so that hold is repaired on the
# scan paths too. Setup from those ports is not timed: the scan enable only
# switches during the slow shift, which sign-off times with it held.
proc read_mode_sdc {mode} {
    global sdc_files flow_mode flow_free_ports
    if {$mode eq "flow"} {
        read_sdc [dict get $sdc_files $flow_mode]
        foreach port $flow_free_ports {
            unset_case_analysis [get_ports $port]
            set_false_path -setup -from [get_ports $port]
        }
    } else {
        read_sdc [dict get $sdc_files $mode]
    }
}

# SPEF with a fixed *DATE line, so that a rebuild hashes as the release
proc write_spef_fixed_date {path} {
    write_spef $path
    exec sed -i {0,/^\*DATE .*/s//*DATE "Thu Jan 01 00:00:00 1970"/} $path
}

proc save_stage {odb} {
    write_db $odb
    puts "saved $odb"
}

proc report_stage {name} {
    puts "--- $name"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
}
