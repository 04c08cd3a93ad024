# huila_sre clock tree

source flow/settings.tcl
load_stage $build_dir/3_4_place.odb

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put these pins on a macro tree of their own,
# clocked well before the registers, and the SRAM input pins would then need
# many hold buffers. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $sram_clock_pins] SRAM clock pins"

# Estimate clock wires on M5, where the tree runs, instead of the platform's
# average of the lower layers
set_wire_rc -clock -layer M5

# Build the tree from the south pin
# Without dummy loads: with both corners loaded the tree builder finds no
# layout for its dummy inverter (CTS-0118).
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc rise_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} { error "[$iterm getName] not found by the timer" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrival at [$iterm getName]" }
  return [$path arrival]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Walk a clock net down through tree buffers; return the nets that feed
# registers only (no clock gate) and the register clock pins below them
proc register_tree {root_net} {
  set nets {}
  set sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set gated 0
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend children [$out getNet] }
      } elseif {[is_register_clock $iterm]} {
        lappend sinks $iterm
      } else {
        set gated 1
      }
    }
    if {!$gated && $net ne $root_net} { lappend nets $net }
    lappend pending {*}$children
  }
  return [list $nets $sinks]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The register tree: every net below the tree builder's register root that
# feeds no clock gate
set clock_net [$block findNet clk_regs]
if {$clock_net eq "NULL"} { set clock_net [[$block findBTerm clk] getNet] }
lassign [register_tree $clock_net] register_nets register_sinks
set register_mean [mean [lmap iterm $register_sinks {rise_arrival $iterm}]]
puts [format "Register tree: %d nets, %d registers, mean clock arrival %.1f ps" \
  [expr {[llength $register_nets] + 1}] [llength $register_sinks] [expr {$register_mean * 1e12}]]

# Find the net among the points, near the pin, that reaches the wanted
# arrival
# Wire is counted at 1.2 ps a micron, with the load it adds. Distance counts
# to the net's driver, or with nearest_pin to its nearest pin, which is where
# the new wire joins. At most four buffer inputs join one net.
set wire_delay_per_um 1.2e-12
set tap_limit 4
set tap_loads [dict create]
proc net_distance {net pin_x pin_y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}
proc find_tap {iterm target points reach {nearest_pin 0}} {
  global wire_delay_per_um tap_limit tap_loads block
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach point $points {
    lassign $point net arrival x y
    set name [$net getName]
    if {[dict exists $tap_loads $name] && [dict get $tap_loads $name] >= $tap_limit} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$nearest_pin && $distance > $reach} {
      set distance [expr {[net_distance $net $pin_x $pin_y] / double($dbu)}]
    }
    if {$distance > $reach} continue
    set wire [expr {$wire_delay_per_um * $distance}]
    set score [expr {abs($arrival + $wire - $target) + $wire}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_arrival [expr {$arrival + $wire}]
    }
  }
  if {$best eq ""} { return "" }
  return [list $best $best_arrival]
}

proc connect_tap {iterm net} {
  global tap_loads
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict incr tap_loads [$net getName]
}

# Delay cells in a chain in front of a clock pin
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_cells 0
proc insert_delay {inst count} {
  global block delay_master delay_cells
  set clock_pin [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [$clock_pin getNet]
    set name "clkdelay_${delay_cells}"
    set cell [odb::dbInst_create $block $delay_master $name]
    set out_net [odb::dbNet_create $block "${name}_net"]
    $out_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out_net
    $clock_pin disconnect
    $clock_pin connect $out_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr delay_cells
  }
}
# Every ungated net of the tree, gate feeds included, as fallback taps
set clock_points {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_tree_buffer [$iterm getInst]]} continue
    set out [[$iterm getInst] findITerm Y]
    if {[$out getNet] eq "NULL"} continue
    lappend pending [$out getNet]
    lassign [$out getAvgXY] found x y
    lappend clock_points [list [$out getNet] [rise_arrival $out] $x $y]
  }
}

# SRAMs: about one buffer level ahead of the registers
# Their 240 ps read access needs the time more than their input pins do.
# Each SRAM clock pin (25 fF, as much as 50 flip-flops) gets a buffer of its
# own, fed from an earlier net through as many delay cells as the wanted
# arrival needs. Hung straight on leaf nets, these pins gave up to 98 ps of
# clock slew at TT (run 04).
set sram_advance 40e-12
set sram_buffer_delay 25e-12
set chain_cell_delay 60e-12
set sram_buffers 0
foreach entry $sram_clock_pins {
  lassign $entry iterm
  set target [expr {$register_mean - $sram_advance}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "sram_clkbuf_$sram_buffers"]
  set buffer_net [odb::dbNet_create $block "sram_clkbuf_${sram_buffers}_net"]
  $buffer_net setSigType CLOCK
  incr sram_buffers
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set input [$buffer findITerm A]
  set early {}
  foreach point $clock_points {
    if {[lindex $point 1] < $target - $sram_buffer_delay} { lappend early $point }
  }
  set tap ""
  foreach reach {20.0 60.0 120.0} {
    set tap [find_tap $input [expr {$target - $sram_buffer_delay}] $early $reach 1]
    if {$tap ne ""} break
  }
  if {$tap eq ""} { error "no clock tree net left for [$iterm getName]" }
  lassign $tap net arrival
  connect_tap $input $net
  set count [expr {max(0, int(round(($target - $sram_buffer_delay - $arrival) / $chain_cell_delay)))}]
  insert_delay $buffer $count
  puts [format "  %s through %s and %d delay cells on %s, about %.1f ps" [$iterm getName] [$buffer getName] \
    $count [$net getName] [expr {($arrival + $count * $chain_cell_delay + $sram_buffer_delay) * 1e12}]]
}

# Delay each clock gate until the registers behind it are clocked with the rest
# The tree builder puts the gates on a shallow tree beside the register tree
# and leaves the registers behind them up to about 50 ps early. A chain of delay
# cells in front of each gate's clock pin takes up the difference, in two
# passes: the first with a guessed cell delay, the second with the measured.
set delay_guess 20e-12
proc gate_offset {inst} {
  global register_mean
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} { return "" }
  lassign [register_tree $gated_net] gated_nets gated_sinks
  if {![llength $gated_sinks]} { return "" }
  return [expr {$register_mean - [mean [lmap iterm $gated_sinks {rise_arrival $iterm}]]}]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach pass {1 2} {
  set offsets {}
  foreach inst $gates {
    set offset [gate_offset $inst]
    if {$offset eq ""} continue
    lappend offsets $offset
    set count [expr {int(floor($offset / $delay_guess))}]
    if {$count > 0} { insert_delay $inst $count }
  }
  puts [format "Pass %d: gated registers %.1f to %.1f ps early, %d delay cells in all" $pass \
    [expr {[tcl::mathfunc::min {*}$offsets] * 1e12}] [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}] $delay_cells]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Measure the delay of one cell for the second pass
  set chain_delays {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $delay_master} continue
    lappend chain_delays [expr {[rise_arrival [$inst findITerm Y]] - [rise_arrival [$inst findITerm A]]}]
  }
  if {[llength $chain_delays]} { set delay_guess [mean $chain_delays] }
  puts [format "  delay cell %.1f ps" [expr {$delay_guess * 1e12}]]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean arrival at each corner
set ::clock_tree_built 1
tee -quiet -variable ::sdc_messages [list read_sdc constraints/huila_sre_flow.sdc]
puts -nonewline $::sdc_messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $::sdc_messages]} {
  error "constraints/huila_sre_flow.sdc: warnings while reading the constraints"
}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# The hold margin covers the gap between placement estimates and extracted
# wires; the SRAM input pins need about 50 ps of hold at every corner.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/4_1_cts.odb
