# Clock skew and insertion delay

# Usage: CLOCK_DB=db CORNER=slow|fast [SPEF=file] openroad -exit -no_init scripts/report_clock.tcl
# Loads one corner only, so that no other corner's delays mix into the arrivals.
source flow/settings.tcl
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

read_db $::env(CLOCK_DB)
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc constraints/huila_sre_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Collect the latest arrival of the rising edge at every register and SRAM clock pin
sta::worst_slack_cmd max
set arrivals {}
set pins 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} continue
  lappend arrivals [list [$path arrival] [sta::get_full_name $pin]]
  incr pins
}
if {$pins == 0} { error "no clock pin has an arrival" }

set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
set mean [expr {$sum / $pins}]

puts [format "CLOCK %s corner: %d clock pins" $corner $pins]
puts [format "CLOCK insertion delay: mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
  [expr {$mean * 1e12}] [expr {[lindex $earliest 0] * 1e12}] [lindex $earliest 1] \
  [expr {[lindex $latest 0] * 1e12}] [lindex $latest 1]]
puts [format "CLOCK skew: %.1f ps between the earliest and latest clock pin" \
  [expr {([lindex $latest 0] - [lindex $earliest 0]) * 1e12}]]
report_clock_skew -setup
