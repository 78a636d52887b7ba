set started [clock milliseconds]
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(ROUTED_DB)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so they are set in ohms as sign-off sets them
# before its extraction (the platform's estimates use the same values).
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_resistance {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "parasitics: the technology has no cut layer $name"
    }
    $layer setResistance $ohms
}

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

set part [open $::env(PART) w]
puts $part "session parasitics [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
close $part
