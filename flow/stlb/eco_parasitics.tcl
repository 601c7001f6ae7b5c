source flow/stlb/setup.tcl
source flow/lib/flow.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/parasitics.tcl

# ROUTED PARASITICS
# Extraction drops the router's patches from the database in memory, so the repair sessions
# read this SPEF and extract nothing themselves. The nets are renamed first, as the repair
# sessions do, so that every net finds its parasitics. The database is not written.
set_thread_count $thread_count
read_db $build_dir/6_route.odb
rename_nets_apart
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_start.spef
