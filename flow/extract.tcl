# Parasitics of the routed database, written as SPEF for the ECO
# The database is not saved here: extract_parasitics drops the router's
# patches (min-area and end-of-line fills) from it.
source $::env(SETUP)
load_stage $::env(BUILD_DIR)/5_2_route.odb

# Via resistance
# The technology LEF gives the cuts none, so without these the extraction
# leaves out about half of the routed resistance (r8). The values per cut
# are the platform's.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef_fixed_date $::env(BUILD_DIR)/5_2_route.spef
puts "wrote $::env(BUILD_DIR)/5_2_route.spef"
