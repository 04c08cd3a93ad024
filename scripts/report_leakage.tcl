# huila_sre leakage power at TT
#
# Leakage does not depend on switching activity, so it is read here from the
# kit's TT Liberty alone, for the standard cells and the SRAM macros apart,
# and for the hold buffers among the cells.
#
# LEAKAGE_DB  the database to read

source flow/settings.tcl
if {![info exists ::env(LEAKAGE_DB)]} { error "LEAKAGE_DB is not set" }
read_db $::env(LEAKAGE_DB)
suppress_message STA 1212
suppress_message STA 1111
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

set cells 0.0
set macros 0.0
set hold 0.0
set unread {}
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    set master [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend unread [get_full_name $inst] }
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set leakage [lindex $power 2]
  if {[string match fake* [get_property $inst ref_name]]} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
    if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} { set hold [expr {$hold + $leakage}] }
  }
}
if {[llength $unread]} { error "[llength $unread] cells without a Liberty view: [lrange $unread 0 4]" }
puts [format "LEAKAGE at TT: standard cells %.3f uW (hold buffers %.3f uW), SRAM macros %.3f uW" \
  [expr {$cells * 1e6}] [expr {$hold * 1e6}] [expr {$macros * 1e6}]]
