# huila_sre parasitic extraction

# Usage: EXTRACT_DB=db EXTRACT_SPEF=file openroad -exit -no_init flow/extract.tcl
# Runs in a session of its own, because extraction drops the router's
# patches from the database that it reads.
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
