# huila_sre detailed route

source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_global_route.odb

detailed_route \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas that the routed wires show, and route again around the changes
if {[check_antennas -report_file $report_dir/antennas_route.rpt]} {
  repair_antennas
  detailed_route \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $report_dir/antennas_route.rpt
}

write_db $build_dir/5_2_detail_route.odb
