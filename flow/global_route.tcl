# huila_sre global route

source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/4_1_cts.odb

# Reserve part of each layer for the detailed router
set_layer_adjustments

# Route, and stop on overflow instead of handing a congested map on
pin_access
global_route -congestion_report_file $report_dir/congestion_grt.rpt -congestion_iterations 100 -verbose

# Repair against the routed wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Slew at the loads of a wide net came out up to 24% above this estimate
# once extracted (run 10: 99% of pins estimated at 225 to 275 ps within
# 1.23 times, at most 1.24; one BUFx10 net of 82 loads estimated at 267 ps
# read 330 ps against the 320 ps limit at FF). Repair against 75% of the
# limit, so that such a net is split before it is routed.
repair_design -slew_margin 25
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_global_route -max_buffer_percent 30

# Legalize the new cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_repair.rpt
global_connect

# Break long wires on a gate by jumping layers
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/antennas_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/5_1_global_route.odb
