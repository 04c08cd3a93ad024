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

global_route -start_incremental

# Apply the patch: new cells, moved pins, cells that drive nothing
set touched [dict create]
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
        [$inst findITerm $pin] connect [patch_net $net_name]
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
      $iterm connect [patch_net $new_name]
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
