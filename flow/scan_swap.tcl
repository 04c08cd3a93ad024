# huila_sre scan flip-flop swap

source flow/settings.tcl
read_db $build_dir/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Tie SE and SI low until the chains are stitched after placement, and keep
# repair off this net of some 20,000 pins
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# Replace every DFFHQN with the SDFHx1 of its own Vt
# swapMaster refuses masters with more pins (ODB-0045), and OpenROAD's
# scan_replace fails on ASAP7, so each flop is created again under its own
# name with its clock, data and output nets.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
$tie_net setDoNotTouch 1
global_connect
puts "Swapped $swapped flip-flops for scan flip-flops"

write_db $build_dir/2_3_scan_swap.odb
