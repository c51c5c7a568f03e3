# Fill and final database
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_def $::env(BUILD_DIR)/6_final.def
save_stage $::env(BUILD_DIR)/6_final.odb
