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
  # The copy keeps the routed database's date, which make would take as stale
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# Swap threshold flavours on the failing paths
# A flavour swap keeps every cell's footprint and pins, so the routed wires
# stay as they are. Adding hold buffers instead stopped the router with
# DRT-1231 on a pin whose access the new cells took.
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { return $flavour }
  return ""
}
proc with_flavour {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" swapped
  return $swapped
}

# Cells of a path's data part, launch register and clock tree aside
proc data_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master]} continue
    if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
  }
  return $cells
}

# The register that launches a path, where it is a scan flip-flop
# A scan link from QN to SI has no data cell but its hold buffers, which are
# already of the slowest flavour, so a hold miss left there can only be
# taken up by a slower launching flip-flop.
proc launch_register {path_end} {
  set pin [get_property [lindex [get_property $path_end points] 0] pin]
  set inst [$pin instance]
  if {$inst eq "NULL" || ![string match SDFH* [get_property $inst ref_name]]} { return {} }
  return [list [get_full_name $inst]]
}

set swaps 0
set slower {SL L L R}
set faster {R L L SL}

# Swap flavours along the failing paths of one kind, hold or setup
# The cells of every failing path are listed before any swap, because a
# swap leaves the path objects of that query stale. A swap stands only if
# the other kind's worst slack stays at or above zero, or above what it
# was before the swap where it already failed: a design that misses both
# at once (run 10) could otherwise swap nothing.
proc repair_by_flavour {kind} {
  global swaps slower faster
  if {$kind eq "hold"} {
    set delay min
    set other max
    set scene fast
    set table $slower
    set last R
  } else {
    set delay max
    set other min
    set scene slow
    set table $faster
    set last SL
  }
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 50 -slack_max 0 -scenes $scene]
    if {![llength $ends]} break
    set candidates {}
    foreach path_end $ends {
      set names [data_cells $path_end]
      if {$kind eq "hold"} { lappend names {*}[launch_register $path_end] }
      lappend candidates $names
    }
    set changed 0
    foreach names $candidates {
      foreach name $names {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set flavour [flavour_of $master]
        if {$flavour eq "" || $flavour eq $last} continue
        set before [sta::worst_slack_cmd $other]
        replace_cell $inst [with_flavour $master [dict get $table $flavour]]
        if {[sta::worst_slack_cmd $other] < min(0.0, $before)} {
          replace_cell $inst $master
          continue
        }
        incr swaps
        incr changed
        break
      }
    }
    if {!$changed} break
  }
}

# Hold first, then setup, twice over
foreach pass {1 2} {
  repair_by_flavour hold
  repair_by_flavour setup
}

# Slew: the driver of a net whose slew misses its limit gets a faster
# flavour, which drives harder on the same footprint, where hold stays at
# or above zero or above its value before. In run 10 a BUFx10 driving 82
# loads over a long route missed the FF limit by 12 ps at 18 pins.
proc slew_drivers {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\S+)(?:\s+\([^)]*\))?\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [[$iterm getInst] getName]] < 0} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  return $drivers
}
for {set round 0} {$round < 2} {incr round} {
  set drivers [slew_drivers]
  if {![llength $drivers]} break
  foreach name $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq "" || $flavour eq "SL"} continue
    set before [sta::worst_slack_cmd min]
    replace_cell $inst [with_flavour $master [dict get $faster $flavour]]
    if {[sta::worst_slack_cmd min] < min(0.0, $before)} {
      replace_cell $inst $master
      continue
    }
    puts "Slew: $name from $master to [get_property $inst ref_name]"
    incr swaps
  }
}
report_check_types -max_slew -violators

puts "Swapped the threshold flavour of $swaps cells"
report_slack "After the ECO"
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
write_db $build_dir/5_3_eco.odb
