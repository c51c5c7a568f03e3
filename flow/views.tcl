# Hand-off views of the block
# VIEW=physical writes the netlist, the abstract LEF, the SPEF and the SDC;
# VIEW=timing with CORNER=ss or ff writes that corner's Liberty, in a session
# with only that corner loaded.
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
        write_abstract_lef -bloat_occupied_layers $out/$design_name.lef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out/$design_name.spef
        write_sdc -no_timestamp $out/$design_name.sdc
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
        error "VIEW must be physical or timing, not $view"
    }
}
