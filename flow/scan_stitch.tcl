# huila_sre scan chain stitching

source flow/settings.tcl
read_db $build_dir/3_1_global_place.odb

set block [ord::get_db_block]

# Release the temporary tie net so that its pins can move to the chains
set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flip-flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flip-flops for $scan_chains chains" }

# Cut the die into one column per chain, west to east, with equal counts
set flops [lsort -integer -index 0 $flops]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set scan_enable [port_net scan_en]
set first 0
set lengths {}
set listing [open $report_dir/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set column [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  lappend lengths $length

  # Order each column up its west half and back down its east half, so that
  # the chain starts and ends at the south edge near the scan pins
  set half [expr {$length / 2}]
  set west [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $column $half end]]
  set order [concat $west $east]

  # Connect scan_in, each flip-flop's QN to the next SI, and the last QN to scan_out
  set previous [port_net "scan_in\[$chain\]"]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [output_net $flop]
    puts $listing "  [$flop getName]"
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous

  # Remove the tie or buffer that drove scan_out from the RTL's constant
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
close $listing

# Remove the temporary tie once nothing reads it
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] != 1} {
    error "scan_tie_lo still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
  }
  odb::dbInst_destroy [$block findInst scan_tie_lo]
  odb::dbNet_destroy $tie_net
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Stitched %d flip-flops into %d chains of %d to %d (%.2f%% apart)" \
  $total $scan_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

write_db $build_dir/3_2_scan_stitch.odb
