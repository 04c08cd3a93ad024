# huila_sre detailed placement

source flow/settings.tcl
load_stage $build_dir/3_3_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Connect supplies
global_connect

write_db $build_dir/3_4_place.odb
