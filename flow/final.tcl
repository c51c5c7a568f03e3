# Fill and final database
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb

filler_placement [lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $name _ASAP7_75t_L}]
global_connect
check_placement -verbose

write_def $::env(BUILD_DIR)/6_final.def
save_stage $::env(BUILD_DIR)/6_final.odb
