# Parasitics of the routed database, written as SPEF for the ECO
# The database is not saved here: extract_parasitics drops the router's
# patches (min-area and end-of-line fills) from it.
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_2_route.spef
puts "wrote $::env(BUILD_DIR)/5_2_route.spef"
