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

# Balance each clock gate's registers against the register tree
# The tree builder puts the gates on a shallow tree beside the register tree
# and leaves the registers behind them up to about 50 ps early. A chain of
# delay cells in front of each gate's clock pin takes up the difference. One
# BUFx2 delays about 60 ps at SS, coarser than the offsets, but its three
# threshold flavours differ by several ps, so a chain of a few cells with
# flavours chosen for it reaches an offset in finer steps. The chain is
# chosen for both corners at once, making the larger of the offsets left at
# SS and at FF as small as it can be: a scan link or a short functional path
# between a gated group and the register tree has to meet hold at FF, and
# setup at SS.
# Estimate the wires again and bring late and early arrivals up to date
proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}
proc rise_arrival_early {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} { error "[$iterm getName] not found by the timer" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} { error "no clock arrival at [$iterm getName]" }
  return [$path arrival]
}
proc arrival_at {iterm corner} {
  return [expr {$corner eq "slow" ? [rise_arrival $iterm] : [rise_arrival_early $iterm]}]
}
retime
set register_means [dict create slow $register_mean fast [mean [lmap iterm $register_sinks {rise_arrival_early $iterm}]]]
puts [format "Register tree mean clock arrival: %.1f ps at SS, %.1f ps at FF" \
  [expr {[dict get $register_means slow] * 1e12}] [expr {[dict get $register_means fast] * 1e12}]]

set flavours {SL L R}
set flavour_masters [dict create]
foreach flavour $flavours {
  dict set flavour_masters $flavour [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
}

# The registers behind each gate, which the chains do not change
set gates {}
set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  lassign [register_tree $gated_net] gated_nets sinks
  if {![llength $sinks]} continue
  lappend gates $inst
  dict set gate_sinks [$inst getName] $sinks
}

# How much earlier a gate's registers are clocked than the register tree
proc gate_offset {inst corner} {
  global register_means gate_sinks
  set sinks [dict get $gate_sinks [$inst getName]]
  return [expr {[dict get $register_means $corner] - [mean [lmap iterm $sinks {arrival_at $iterm $corner}]]}]
}

# The delay cells in front of a gate, nearest the gate first
proc chain_of {inst} {
  set cells {}
  set pin [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
    lappend cells $driver
    set pin [$driver findITerm A]
  }
  return $cells
}
proc chain_delay {inst corner} {
  set cells [chain_of $inst]
  if {![llength $cells]} { return 0.0 }
  return [expr {[arrival_at [$inst findITerm CLK] $corner] - [arrival_at [[lindex $cells end] findITerm A] $corner]}]
}
proc remove_chain {inst} {
  global block
  set cells [chain_of $inst]
  if {![llength $cells]} return
  set feed [[[lindex $cells end] findITerm A] getNet]
  set pin [$inst findITerm CLK]
  $pin disconnect
  foreach cell $cells {
    set out_net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
  }
  $pin connect $feed
}
proc build_chain {inst chain} {
  global flavour_masters
  remove_chain $inst
  if {![llength $chain]} return
  insert_delay $inst [llength $chain]
  foreach cell [chain_of $inst] flavour $chain {
    $cell swapMaster [dict get $flavour_masters $flavour]
  }
}

# The offsets that the tree builder left
proc offset_range {label} {
  global gates
  foreach corner {slow fast} {
    set values [lmap inst $gates {gate_offset $inst $corner}]
    lappend parts [format "%.1f to %.1f ps at %s" [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [expr {$corner eq "slow" ? "SS" : "FF"}]]
  }
  puts "$label: gated registers [join $parts {, }] early, [llength $gates] gates"
}
retime
offset_range "Tree as built"

# First pass: chains of the middle flavour at a guessed cell delay, which
# also serve to measure each flavour's delay at both corners
set delay_guess 60e-12
foreach inst $gates {
  set count [expr {int(round([gate_offset $inst slow] / $delay_guess))}]
  if {$count > 0} { build_chain $inst [lrepeat $count L] }
}
retime
set cell_delay [dict create]
set chained {}
foreach inst $gates {
  if {[llength [chain_of $inst]]} { lappend chained $inst }
}
if {![llength $chained]} { error "no gate needed a delay cell, so no cell delay was measured" }
foreach flavour $flavours {
  foreach inst $chained {
    foreach cell [chain_of $inst] { $cell swapMaster [dict get $flavour_masters $flavour] }
  }
  retime
  foreach corner {slow fast} {
    set per_cell {}
    foreach inst $chained {
      lappend per_cell [expr {[chain_delay $inst $corner] / [llength [chain_of $inst]]}]
    }
    dict set cell_delay $flavour $corner [mean $per_cell]
  }
  puts [format "  BUFx2 %s delay cell: %.1f ps at SS, %.1f ps at FF" $flavour \
    [expr {[dict get $cell_delay $flavour slow] * 1e12}] [expr {[dict get $cell_delay $flavour fast] * 1e12}]]
}
foreach inst $chained {
  foreach cell [chain_of $inst] { $cell swapMaster [dict get $flavour_masters L] }
}
retime

# Every chain of up to max_chain cells, as counts of each flavour, with its
# delay at both corners
set max_chain 4
set choices {}
for {set fast_cells 0} {$fast_cells <= $max_chain} {incr fast_cells} {
  for {set middle_cells 0} {$fast_cells + $middle_cells <= $max_chain} {incr middle_cells} {
    for {set slow_cells 0} {$fast_cells + $middle_cells + $slow_cells <= $max_chain} {incr slow_cells} {
      set chain [concat [lrepeat $fast_cells SL] [lrepeat $middle_cells L] [lrepeat $slow_cells R]]
      set delays {}
      foreach corner {slow fast} {
        set total 0.0
        foreach flavour $chain { set total [expr {$total + [dict get $cell_delay $flavour $corner]}] }
        lappend delays $total
      }
      lappend choices [list $chain {*}$delays]
    }
  }
}

# Second and third passes: for each gate, the offset it would have without
# its chain, then the chain that leaves the smallest offset at both corners.
# The third pass corrects each gate by what the second left.
set correction [dict create]
foreach pass {2 3} {
  foreach inst $gates {
    set name [$inst getName]
    set bare_slow [expr {[gate_offset $inst slow] + [chain_delay $inst slow]}]
    set bare_fast [expr {[gate_offset $inst fast] + [chain_delay $inst fast]}]
    if {[dict exists $correction $name]} {
      lassign [dict get $correction $name] error_slow error_fast
      set bare_slow [expr {$bare_slow + $error_slow}]
      set bare_fast [expr {$bare_fast + $error_fast}]
    }
    set best ""
    foreach choice $choices {
      lassign $choice chain delay_slow delay_fast
      set left [expr {max(abs($bare_slow - $delay_slow), abs($bare_fast - $delay_fast))}]
      if {$best eq "" || $left < $best_left - 1e-13} {
        set best $choice
        set best_left $left
      }
    }
    lassign $best chain delay_slow delay_fast
    dict set predicted $name [list [expr {$bare_slow - $delay_slow}] [expr {$bare_fast - $delay_fast}]]
    set present [lmap cell [chain_of $inst] {regsub {^BUFx2_ASAP7_75t_} [[$cell getMaster] getName] {}}]
    if {[lsort $chain] ne [lsort $present]} {
      build_chain $inst $chain
    }
  }
  retime
  foreach inst $gates {
    set name [$inst getName]
    lassign [dict get $predicted $name] want_slow want_fast
    set error_slow [expr {[gate_offset $inst slow] - $want_slow}]
    set error_fast [expr {[gate_offset $inst fast] - $want_fast}]
    if {[dict exists $correction $name]} {
      lassign [dict get $correction $name] old_slow old_fast
      set error_slow [expr {$error_slow + $old_slow}]
      set error_fast [expr {$error_fast + $old_fast}]
    }
    dict set correction $name [list $error_slow $error_fast]
  }
  set cells [tcl::mathop::+ 0 {*}[lmap inst $gates {llength [chain_of $inst]}]]
  offset_range "Pass $pass, $cells delay cells in all"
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

# Repair setup, then hold at both corners, with the margin that settings.tcl
# explains; the SRAM input pins need about 50 ps of hold at every corner.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_cts -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/4_1_cts.odb
