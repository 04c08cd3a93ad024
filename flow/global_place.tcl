# huila_sre global placement

source flow/settings.tcl
load_stage $build_dir/2_3_scan_swap.odb

# Place timing-driven at the stock ASAP7 density, with the pins fixed
# The CI run places for wire length and routability alone, because the
# timing-driven rounds take about 13 minutes at this size against 1.5 without.
set place_density 0.60
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 1}]
set modes [expr {$timing_driven ? {-timing_driven -routability_driven} : {-routability_driven}}]
global_placement {*}$modes -density $place_density -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement added
global_connect

write_db $build_dir/3_1_global_place.odb
