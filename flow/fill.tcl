# huila_sre filler cells

source flow/settings.tcl
read_db $build_dir/5_3_eco.odb

# Fill every gap in the rows, decaps first
set fillers {}
foreach vt {L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/final.odb
