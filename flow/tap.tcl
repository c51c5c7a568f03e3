# Tap cells
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/2_2_floorplan.odb

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $::env(BUILD_DIR)/2_3_tap.odb
