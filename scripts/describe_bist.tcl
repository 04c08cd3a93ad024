# huila_sre memory test description

source flow/settings.tcl
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]
set views_dir $build_dir/views
file mkdir $views_dir
set output $views_dir/huila_sre_mbist.txt
file delete $output
puts "Tracing the memory test controllers of $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# March C- as the controllers run it: order and operations of each element,
# with 0 for the background and 1 for its inverse
set elements {
  M0 up {w0}
  M1 up {r0 w1}
  M2 up {r1 w0}
  M3 down {r0 w1}
  M4 down {r1 w0}
  M5 up {r0}
}
set backgrounds {solid alternating}

# Cycles around the operations, from the first edge that samples mbist_start
# high to mbist_done: three sampling registers and the controller's own
# sample, then four cycles of drain for the last read compares.
set overhead_cycles 8

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Find the registers, macros and input ports that drive a set of nets
# through logic alone
proc cone_sources {nets} {
  set sources {}
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set sources [$bterm getName] 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        dict set sources [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend nets [$input getNet] }
      }
    }
  }
  return [dict keys $sources]
}

proc controllers_of {names} {
  set found {}
  foreach name $names {
    if {[regexp {^u_mbist_(\w+)\.} $name -> letter]} { lappend found [string toupper $letter] }
  }
  return [lsort -unique $found]
}

proc pin_count {inst pattern} {
  set highest -1
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName] -> index]} { set highest [expr {max($highest, $index)}] }
  }
  return [expr {$highest + 1}]
}

proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# Find the controllers and their registers
set controllers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_mbist_(\w+)\.} [$inst getName] -> letter]} continue
  set letter [string toupper $letter]
  dict lappend controllers $letter $inst
}
if {![dict size $controllers]} { error "no instance of a memory test controller (u_mbist_*) in $database" }
set controllers [dict create {*}[lsort -stride 2 -index 0 $controllers]]

# Give each SRAM the controller that drives its inputs
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![regexp {clk$} [[$iterm getMTerm] getName]]} { lappend nets [$iterm getNet] }
  }
  set owners [controllers_of [cone_sources $nets]]
  if {[llength $owners] != 1} { error "[$inst getName] is driven by [llength $owners] controllers ($owners)" }
  set words [expr {1 << [pin_count $inst {addr_in\[(\d+)\]$}]}]
  set bits [pin_count $inst {^r(?:data|d)_out\[(\d+)\]$}]
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  dict lappend srams [lindex $owners 0] [list $name [$master getName] $words $bits \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  puts "$name ([$master getName], $words x $bits): controller [lindex $owners 0]"
}

# Trace the fail and done outputs back to their controllers
set fail_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {mbist_fail*} $name] && $name ne "mbist_done"} continue
  set owners [controllers_of [cone_sources [list [$bterm getNet]]]]
  if {$name eq "mbist_done"} {
    if {$owners ne [dict keys $controllers]} { error "mbist_done comes from controllers $owners" }
  } else {
    if {[llength $owners] != 1} { error "$name comes from controllers $owners" }
    dict set fail_pins [lindex $owners 0] $name
  }
}

# Count operations and cycles of each controller
set operations_per_word 0
foreach {element order steps} $elements { incr operations_per_word [llength $steps] }
set summary {}
set run_cycles 0
dict for {letter insts} $controllers {
  if {![dict exists $srams $letter]} { error "controller $letter drives no SRAM" }
  if {![dict exists $fail_pins $letter]} { error "controller $letter drives no mbist_fail bit" }
  set depths [lsort -unique [lmap entry [dict get $srams $letter] { lindex $entry 2 }]]
  if {[llength $depths] != 1} { error "controller $letter tests SRAMs of several depths ($depths)" }
  set operations [expr {$operations_per_word * [llength $backgrounds] * $depths}]
  set cycles [expr {$operations + $overhead_cycles}]
  set run_cycles [expr {max($run_cycles, $cycles)}]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre "[um [expr {$x / [llength $insts]}]], [um [expr {$y / [llength $insts]}]]"
  lappend summary [list $letter u_mbist_[string tolower $letter] [llength $insts] $centre \
    [llength [dict get $srams $letter]] $depths $operations $cycles [dict get $fail_pins $letter]]
}

# Write the description
set stream [open $output w]
puts $stream "# huila_sre memory test controllers"
puts $stream "# Generated by scripts/describe_bist.tcl from $database."
puts $stream "# The SRAMs of each controller and the fail and done outputs are traced in"
puts $stream "# the netlist. The algorithm and the cycle count follow the controllers' RTL."
puts $stream ""
puts $stream "Algorithm: March C-, one operation a cycle on all SRAMs of a controller"
puts $stream "at once, run with a solid and then an alternating data background. All"
puts $stream "controllers start together."
puts $stream ""
puts $stream [format "  %-8s %-6s %s" element order operations]
foreach {element order steps} $elements {
  puts $stream [format "  %-8s %-6s %s" $element $order [join $steps ", "]]
}
puts $stream ""
puts $stream "Operations: $operations_per_word an address for each of [llength $backgrounds] backgrounds."
puts $stream "Cycles: the operations plus $overhead_cycles, counted from the first clock edge that"
puts $stream "samples mbist_start high to the edge that raises the controller's done."
puts $stream "A whole run (mbist_done) takes $run_cycles cycles."
puts $stream ""
puts $stream "Pins"
puts $stream [format "  %-13s %-9s %s" pin direction use]
puts $stream [format "  %-13s %-9s %s" mbist_mode input "high: the controllers own the SRAM inputs, functional logic in reset"]
puts $stream [format "  %-13s %-9s %s" mbist_start input "a rise while mbist_mode is high starts every controller"]
puts $stream [format "  %-13s %-9s %s" mbist_done output "high once all of [join [dict keys $controllers] {, }] have finished"]
foreach entry $summary {
  lassign $entry letter instance registers centre count words operations cycles fail_pin
  puts $stream [format "  %-13s %-9s %s" $fail_pin output "high with mbist_done if controller $letter saw a mismatch"]
}
puts $stream ""
puts $stream [format "%-11s %-10s %9s %-16s %6s %6s %11s %7s  %s" \
  controller instance registers "centre (um)" SRAMs words operations cycles fail]
foreach entry $summary {
  lassign $entry letter instance registers centre count words operations cycles fail_pin
  puts $stream [format "%-11s %-10s %9d %-16s %6d %6d %11d %7d  %s" \
    $letter $instance $registers $centre $count $words $operations $cycles $fail_pin]
}
dict for {letter entries} $srams {
  puts $stream ""
  puts $stream "controller $letter"
  puts $stream [format "  %-34s %-19s %6s %5s %19s  %s" instance master words bits "lower left (um)" orient]
  foreach entry [lsort -index 0 -dictionary $entries] {
    lassign $entry name master words bits x y orient
    puts $stream [format "  %-34s %-19s %6d %5d %9s %9s  %s" $name $master $words $bits $x $y $orient]
  }
}
close $stream

foreach entry $summary {
  lassign $entry letter instance registers centre count words operations cycles fail_pin
  puts "controller $letter: $count SRAMs of $words words, $operations operations, $cycles cycles, $fail_pin"
}
puts "Wrote $output"
