# Fill and final database
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_4_eco_cells.odb

# Fillers in every Vt flavour
# A filler must match the implant of the cells beside it: with LVT fillers
# alone, filler_placement stops at the first gap next to an RVT cell
# (DPL-0050).
set fillers {}
foreach cell $fill_cells {
    foreach flavour $vt_flavours {
        lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_def $::env(BUILD_DIR)/6_final.def
save_stage $::env(BUILD_DIR)/6_final.odb
