# Functional ECO: detailed route of the patched nets
# Every other net is held: its routed wire has been copied into special
# wires (eco/hold_wires.py), which the detailed router takes as fixed
# shapes. Only the nets of the patch are routed here.

source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_HELD)

detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1

# Repair antennas that the new wires show, and route again around the changes
# The held nets are special nets here, so the check reads the new wires only;
# their own wires passed the check in release 1.1.
if {[check_antennas -report_file $report_dir/antennas_eco.rpt]} {
  repair_antennas
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1
  check_antennas -report_file $report_dir/antennas_eco.rpt
}

write_db $::env(ECO_ROUTED)
