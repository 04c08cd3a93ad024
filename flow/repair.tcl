# huila_sre placement repair

source flow/settings.tcl
load_stage $build_dir/3_2_scan_stitch.odb
estimate_parasitics -placement

# Give each constant input its own tie cell
foreach vt {L R SL} {
  repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$vt/L
  repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$vt/H
}

# Repair slew, capacitance and fanout, then setup
# Hold waits for the clock tree, where real latencies exist.
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/3_3_repair.odb
