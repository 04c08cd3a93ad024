# huila_sre placement repair

source flow/settings.tcl
load_stage $build_dir/3_2_scan_stitch.odb

# Give each constant input its own tie cell
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
# Hold waits for the clock tree, where real latencies exist.
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Connect the supplies of new buffers and tie cells
global_connect

report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/3_3_repair.odb
