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

# The clock domain of a flip-flop: the clock gate that drives its clock pin,
# or "clk" for the ungated register tree. The gates are known before the
# clock tree is built, and the tree builder gives each gate a subtree of its
# own, so two flip-flops of one domain are clocked close together while two
# of different domains differ by whatever the balancing of the gates leaves.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { error "[$flop getName] has no clock" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return clk
}

# Collect the scan flip-flops with their placed centres and domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst [clock_domain $inst]]
}
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flip-flops for $scan_chains chains" }

# Order one half column by height, keeping each gate's flip-flops together
set group_gap [expr {15.0 * [$block getDbUnitsPerMicron]}]
proc order_half {entries direction} {
  global group_gap
  set entries [lsort -integer -index 1 $entries]
  set units {}
  set by_domain [dict create]
  foreach entry $entries {
    set domain [lindex $entry 3]
    if {$domain eq "clk"} {
      lappend units [list [lindex $entry 1] [list $entry]]
    } else {
      dict lappend by_domain $domain $entry
    }
  }
  dict for {domain members} $by_domain {
    set run {}
    foreach entry $members {
      if {[llength $run] && [lindex $entry 1] - [lindex $run end 1] > $group_gap} {
        lappend units [list [lindex $run [expr {[llength $run] / 2}] 1] $run]
        set run {}
      }
      lappend run $entry
    }
    lappend units [list [lindex $run [expr {[llength $run] / 2}] 1] $run]
  }
  # Blocks and single flip-flops go in order of height, so that the chain
  # still begins and ends near its pins on the south edge
  set units [lsort -integer -index 0 $units]
  set order {}
  foreach unit $units { lappend order {*}[lindex $unit 1] }
  if {$direction eq "decreasing"} { set order [lreverse $order] }
  return $order
}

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
  # the chain starts and ends at the south edge near the scan pins. Within a
  # half, the flip-flops of one clock gate follow one another: each run of a
  # gate's flip-flops without a gap of more than group_gap in height is
  # placed as one block at its median height, ordered by height inside.
  # Links between domains then number about two a block instead of one in
  # every two flip-flops, and a link inside a domain needs no hold padding.
  set half [expr {$length / 2}]
  set order [concat [order_half [lrange $column 0 [expr {$half - 1}]] increasing] \
    [order_half [lrange $column $half end] decreasing]]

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
