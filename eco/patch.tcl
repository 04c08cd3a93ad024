# Functional ECO on the routed database: patch, place and global route

source flow/settings.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]

# Find a net by its netlist name, which may need escaped brackets
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "no instance $name in the start database" }
  return $inst
}

# Take the net, making a new one for the patch's own names
proc patch_net {name} {
  global block touched
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match eco_sat_net_* $name]} { error "no net $name in the start database" }
    set net [odb::dbNet_create $block $name]
  }
  dict set touched [$net getName] 1
  return $net
}

# Give a new load of an input port the port's buffer output
# The port net of an input feeds only its buffer, and sign-off fails a
# port that meets logic directly (run 14: mbist_mode).
proc behind_port_buffer {name} {
  global behind_buffers
  set net [find_net $name]
  if {$net eq "NULL"} { return $name }
  set ports [$net getBTerms]
  set loads [$net getITerms]
  if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT" || [llength $loads] != 1} {
    return $name
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { return $name }
  incr behind_buffers
  return [[[$buffer findITerm Y] getNet] getName]
}

global_route -start_incremental

# Apply the patch: new cells, moved pins, cells that drive nothing
set touched [dict create]
set behind_buffers 0
set added {}
set moved 0
set removed {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set words [lassign $line operation]
  switch $operation {
    add {
      set words [lassign $words name master_name]
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} $words {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          set net_name [behind_port_buffer $net_name]
        }
        $iterm connect [patch_net $net_name]
      }
      lappend added $inst
    }
    move {
      lassign $words name pin old_name new_name
      set iterm [[find_inst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne [[find_net $old_name] getName]} {
        error "$name/$pin is not on $old_name"
      }
      patch_net $old_name
      $iterm disconnect
      $iterm connect [patch_net [behind_port_buffer $new_name]]
      incr moved
    }
    remove {
      lassign $words name master_name
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $master_name} { error "$name is not a $master_name" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
    }
    default { error "unparsed patch line: $line" }
  }
}
close $patch
puts "Patch: [llength $added] cells added, $moved pins moved, [llength $removed] cells removed"
puts "Input port loads placed behind the port buffer: $behind_buffers"

# Drop nets that the removed cells leave without pins
set dropped 0
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "Nets dropped: $dropped"
global_connect

# Place each new cell at the centre of the pins that it connects
# Cells that connect only new cells take the centre of those, so the
# placement is repeated until it settles.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { dict set placed [$inst getName] 1 }
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst $placed]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "[$inst getName] could not be placed" }
}

# Legalize the new cells only, with every start cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Split the loads of a patched net of high fanout over buffers
# The patch can hand a new gate a net of many loads that release 1.1 had
# buffered: in run 13 a new NOR2x1 drove 35 loads over 125 um (560 ps of
# slew at SS in sign-off against 320 ps), where release 1.1 had placement
# repair buffers that the patch removes with the cells they served. Each
# touched net that a new cell drives with more than max_fanout loads keeps
# its driver, which drives one strong buffer beside it; that buffer drives
# one buffer per group of at most max_fanout loads, the groups taken in
# order of position, each at the centre of its loads. A start cell's net
# that the patch takes past max_fanout loads keeps its start loads, and its
# new loads go behind one buffer per group of at most max_fanout: in run 15
# the bank 1 reset register's QN got 14 new loads and missed the slew limit
# at SS (0.328 ns against 0.32 ns). The buffers are legalized with every
# other cell held.
set max_fanout 12
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
set group_master [$db findMaster BUFx4f_ASAP7_75t_R]
if {$root_master eq "NULL" || $group_master eq "NULL"} { error "no buffer master" }
set buffers {}
proc new_buffer {master net x y} {
  global block buffers touched
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $master eco_sat_buf_$index]
  set out [odb::dbNet_create $block eco_sat_net_buf_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$out getName] 1
  lappend buffers $buffer
  return $out
}
foreach name [lsort [dict keys $touched]] {
  set net [find_net $name]
  if {$net eq "NULL"} continue
  set sinks {}
  set driver NULL
  set new_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $x $y $iterm]
      if {[dict exists $new_names [$inst getName]]} { incr new_loads }
    }
  }
  set count [llength $sinks]
  if {$count <= $max_fanout || $driver eq "NULL"} continue

  # Put the new loads of a start driver behind buffers
  if {![dict exists $new_names [$driver getName]]} {
    if {$new_loads == 0} continue
    set new_sinks {}
    foreach sink $sinks {
      if {[dict exists $new_names [[[lindex $sink 2] getInst] getName]]} { lappend new_sinks $sink }
    }
    set groups [expr {($new_loads + $max_fanout - 1) / $max_fanout}]
    set size [expr {($new_loads + $groups - 1) / $groups}]
    set new_sinks [lsort -integer -index 0 [lsort -integer -index 1 $new_sinks]]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $new_sinks [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set xs 0
      set ys 0
      foreach sink $group {
        lassign $sink x y
        incr xs $x
        incr ys $y
      }
      set out [new_buffer $group_master $net [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $out
      }
    }
    puts "Net $name: $count loads of a start driver, its $new_loads new loads put behind $groups buffers"
    continue
  }
  lassign [$driver getLocation] x y
  set root [new_buffer $root_master $net $x $y]
  set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
  set size [expr {($count + $groups - 1) / $groups}]
  set sinks [lsort -integer -index 0 [lsort -integer -index 1 $sinks]]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $sinks [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set xs 0
    set ys 0
    foreach sink $group {
      lassign $sink x y
      incr xs $x
      incr ys $y
    }
    set out [new_buffer $group_master $root [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $out
    }
  }
  puts "Net $name: $count loads ($new_loads new) split over $groups buffers behind one"
}
puts "Buffers added: [llength $buffers]"
if {[llength $buffers]} {
  global_connect
  set buffer_names [dict create]
  foreach inst $buffers { dict set buffer_names [$inst getName] 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $buffer_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Route the touched nets again, and only those
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The nets to route, for the route stage, which holds every other net's wires
set out [open $build_dir/reroute.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[find_net $name] ne "NULL"} { puts $out $name }
}
close $out

write_db $build_dir/5_1_patched.odb
