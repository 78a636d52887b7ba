source $::env(FLOW_SETTINGS)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# CUT RESISTANCES
# The technology LEF gives the cuts none. These ohms a cut are the kit's, which the sign-off
# extraction applies too (V9 as V8).
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}

# EXTRACTION
# The rules file has one model, so the SS and FF files are the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef $::env(SPEF_FILES) {
    write_spef $spef
}
