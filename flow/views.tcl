# Hand-off views of the block
# VIEW=physical writes the netlists, the abstract LEF and the SPEF,
# VIEW=constraints with MODE=func or shift that mode's SDC, and VIEW=timing
# with CORNER=ss or ff that corner's Liberty, in a session with only that
# corner loaded.
source $::env(SETUP)
set view $::env(VIEW)
set out $::env(BUILD_DIR)/views
file mkdir $out
load_stage $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1

switch $view {
    physical {
        read_mode_sdc func
        set_propagated_clock [all_clocks]
        set fillers {}
        foreach cell $fill_cells {
            foreach flavour $vt_flavours {
                lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
            }
        }
        write_verilog -remove_cells [concat $fillers $tap_cell] $out/$design_name.v
        write_verilog -include_pwr_gnd $out/${design_name}_physical.v
        write_abstract_lef -bloat_occupied_layers $out/$design_name.lef

        # The technology LEF gives the cuts no resistance; these are the
        # platform's. The kit's extraction rules hold one corner, so the
        # corners' files are copies of one extraction.
        foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        }
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef_fixed_date $out/$design_name.spef
        foreach corner {ss ff} {
            file copy -force $out/$design_name.spef $out/${design_name}_$corner.spef
        }
    }
    constraints {
        set mode $::env(MODE)
        read_mode_sdc $mode
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $out/${design_name}_$mode.sdc
    }
    timing {
        set corner $::env(CORNER)
        set ::dtc_views 1
        read_mode_sdc func
        set_propagated_clock [all_clocks]
        read_spef $out/$design_name.spef
        write_timing_model -library_name ${design_name}_$corner $out/${design_name}_$corner.lib
    }
    default {
        error "VIEW must be physical, constraints or timing, not $view"
    }
}
