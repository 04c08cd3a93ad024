# huila_sre floorplan and scan check

# FLOORPLAN_DB names the database after the scan swap, PLACED_DB the placed
# one, and SETTINGS the flow settings (flow/settings.tcl by default).

set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
set failures 0

proc verdict {name passed detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc microns {block value} { return [expr {$value / double([$block getDbUnitsPerMicron])}] }

# Check the routing layers in the flow settings
puts "Checking $settings"
verdict routing_layers [expr {$max_routing_layer eq "M7" && [regexp {^M[1-7]$} $min_routing_layer]}] \
  "signals from $min_routing_layer to $max_routing_layer"

# Check utilization at the floorplan, scan flip-flops counted, taps not
puts "Checking $::env(FLOORPLAN_DB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set used 0.0
set taps 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set taps [expr {$taps + $area}]
  } else {
    set used [expr {$used + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} { incr plain_flops }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= 1.0}] \
  [format "%.2f%% of %.1f um2 (target %.1f%%, taps add %.2f%%)" \
    $utilization $core_area $utilization_target [expr {100.0 * $taps / $core_area}]]
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flip-flops without a scan twin"
set die [$block getDieArea]
verdict square_die [expr {[$die dx] == [$die dy]}] \
  [format "%.3f x %.3f um" [microns $block [$die dx]] [microns $block [$die dy]]]
odb::dbDatabase_destroy $floorplan_db

# Load the placed design for the rest
puts "Checking $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round(25.0 * $dbu)}]
set keepout_x [expr {$die_x - $keepout}]
set keepout_y [expr {$die_y - $keepout}]

# Check the keep-out as a placement blockage
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y
      && [$box xMax] >= [[$block getCoreArea] xMax] && [$box yMax] >= [[$block getCoreArea] yMax]} {
    set covered 1
  }
}
verdict keepout_placement $covered "hard placement blockage over the north-east 25 x 25 um"

# Check the keep-out as a routing obstruction on M1 to M7
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= $die_x && [$box yMax] >= $die_y} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} { lappend open_layers $layer }
}
verdict keepout_routing [expr {[llength $open_layers] == 0}] \
  [expr {[llength $open_layers] ? "not obstructed on $open_layers" : "obstructed on M1 to M7"}]

# Check that no row reaches into the keep-out, so that legalization keeps
# every cell out of it
set rows_inside {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} { lappend rows_inside [$row getName] }
}
verdict keepout_rows [expr {[llength $rows_inside] == 0}] "[llength $rows_inside] rows inside [lrange $rows_inside 0 3]"

# Check that no fixed instance overlaps the keep-out and no cell lies deep in
# it. Before detailed placement, cells may still overlap the blockage edge by
# a few microns.
set depth [expr {round(5.0 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    set inside [expr {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y}]
  } else {
    set inside [expr {([$box xMin] + [$box xMax]) / 2 > $keepout_x + $depth
                      && ([$box yMin] + [$box yMax]) / 2 > $keepout_y + $depth}]
  }
  if {$inside} { lappend intruders [$inst getName] }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

# Check macro orientations, with each pin edge facing its channel
# Each bank has a live and an image SRAM, and each of the four lanes a
# descriptor SRAM.
set package [open rtl/sre_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam int NUM_BANKS = (\d+);} $package_text -> num_banks]} {
  error "NUM_BANKS not found in rtl/sre_pkg.sv"
}
set expected_macros [expr {2 * $num_banks + 4}]
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  if {[regexp {u_image\.u_ram$} $name]} {
    set expected MY
  } elseif {[regexp {u_live\.u_ram$} $name]} {
    set expected R0
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_desc\.u_ram$} $name -> lane]} {
    set expected [expr {$lane % 2 ? "R0" : "MY"}]
  } else {
    set expected {R0 MY}
  }
  if {$orient ni $expected || ![$inst isFixed]} { lappend wrong "$name $orient" }
}
verdict macro_orientation [expr {$macros == $expected_macros && [llength $wrong] == 0}] \
  "$macros macros of $expected_macros, [llength $wrong] misoriented or unfixed [lrange $wrong 0 3]"

# Check pin sides by interface
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^ev\d_} $name]} {
    set side west
  } elseif {[regexp {^put\d_} $name]} {
    set side north
  } else {
    set side south
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $side {
    west { set ok [expr {[$box xMin] == 0}] }
    north { set ok [expr {[$box yMax] == $die_y && [$box xMax] <= $keepout_x}] }
    south { set ok [expr {[$box yMin] == 0}] }
  }
  if {!$ok} { lappend misplaced "$name not $side" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Trace each chain from scan_in through SI and QN to scan_out, through any
# buffers that repair put on the way
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $out ni $nets} { lappend nets $out }
    }
  }
  return $nets
}

set next_flop {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} { dict lappend next_flop [$net getName] $inst }
}
set lengths {}
set broken {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend broken "$chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while {$length <= $scan_flops} {
    set next {}
    foreach reached [buffered_nets $net] {
      if {[dict exists $next_flop [$reached getName]]} { lappend next {*}[dict get $next_flop [$reached getName]] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend broken "$chain forks at [$net getName]"
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} break
  }
  if {$net eq "NULL" || [$out_port getNet] ni [buffered_nets $net]} { lappend broken "$chain does not reach scan_out" }
  lappend lengths $length
  incr visited $length
}
set chains_found [llength $lengths]
verdict scan_chains [expr {$chains_found == $scan_chains && [llength $broken] == 0 && $visited == $scan_flops}] \
  "$chains_found chains cover $visited of $scan_flops scan flip-flops [lrange $broken 0 3]"
if {$chains_found} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
  verdict scan_balance [expr {$spread <= $scan_balance}] \
    [format "lengths %d to %d, %.2f%% apart (limit %.0f%%)" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
