# huila_sre placement repair

source flow/settings.tcl
load_stage $build_dir/3_2_scan_stitch.odb

# Give each constant input its own tie cell
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Buffer every port
# A buffer at each switching port gives the outside a known load and
# driver. buffer_ports leaves out inputs that the constraints hold constant,
# so those get one of their own.
set port_buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set block [ord::get_db_block]
set extra_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq "clk" || [$bterm getIoType] ne "INPUT"} continue
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name "port_buffer_$extra_buffers"
  incr extra_buffers
}
puts "Buffered $extra_buffers ports that buffer_ports left out"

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
