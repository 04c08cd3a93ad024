# huila_sre filler cells

source flow/settings.tcl
read_db $build_dir/5_3_eco.odb

# Fill every gap in the rows
# Fillers only: decap cells placed after routing can break spacing to the
# routed wires, and the static drop needs no decap.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $build_dir/final.odb
