# Parasitics of a routed database into a SPEF, for the ECO stage. The database
# is not written again, because extraction drops the router's patches.
source flow/scripts/load_design.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
