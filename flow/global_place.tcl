# huila_sre global placement

source flow/settings.tcl
load_stage $build_dir/2_3_scan_swap.odb

# Place timing-driven at the stock ASAP7 density, with the pins fixed
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement added
global_connect

write_db $build_dir/3_1_global_place.odb
