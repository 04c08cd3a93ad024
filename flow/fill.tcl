# huila_sre filler cells

source flow/settings.tcl
read_db $build_dir/5_3_eco.odb

# Fill every gap in the rows, with fillers of each threshold flavour so that
# every gap takes the implant of its neighbours
# Fillers only: decap cells placed after routing can break spacing to the
# routed wires, and the static drop needs no decap.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/final.odb
