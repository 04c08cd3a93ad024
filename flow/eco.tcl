# huila_sre timing ECO on the routed database

source flow/settings.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_2_detail_route.odb

set block [ord::get_db_block]

# Extract the routed wires in a session of their own and read them for both
# corners
proc extract_both {database name} {
  global report_dir threads
  set spef $report_dir/$name.spef
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -exit -no_init -threads $threads \
    flow/extract.tcl > $report_dir/$name.log 2>@1
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $when \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}

extract_both $build_dir/5_2_detail_route.odb eco_before
lassign [report_slack "Before the ECO"] setup_before hold_before
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

# Leave a clean database as it is
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "No violation to repair"
  file copy -force $build_dir/5_2_detail_route.odb $build_dir/5_3_eco.odb
  return
}

# Record every instance with its master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted wires
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Legalize with the untouched cells locked, so that only new and resized
# cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Strip the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "ECO touches [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect

detailed_route \
  -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_3_eco.odb

extract_both $build_dir/5_3_eco.odb eco_after
report_slack "After the ECO"
