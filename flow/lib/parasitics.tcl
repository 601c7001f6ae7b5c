# ROUTED PARASITICS
# extract_parasitics fills the database only, so timing reads the result back as SPEF, once
# for each corner. ASAP7 has one set of extraction rules, so both corners read one file.
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "no parasitics were written to $spef"
    }
    foreach corner $::backend_corners {
        read_spef -corner $corner $spef
    }
}
