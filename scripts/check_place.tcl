# huila_sre placed design check

# PLACED_DB names the database, MODE the constraint mode (func by default).
# Every mode's SDC must read without a warning; the functional mode also
# checks endpoints, macros and supplies.

source flow/settings.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/huila_sre_$mode.sdc"}]
set failures 0

proc verdict {name passed detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "PLACE CHECK FAIL ($::mode, $::failures)"
    exit 1
  }
  puts "PLACE CHECK PASS ($::mode)"
  exit 0
}

# Read the mode's constraints, stopping at a warning
puts "Checking $::env(PLACED_DB) in $mode mode with $sdc_file"
if {[catch {load_stage $::env(PLACED_DB) $sdc_file} message]} {
  verdict sdc_read 0 $message
  finish
}
verdict sdc_read 1 "$sdc_file read without a warning"
if {$mode ne "func"} { finish }

# Count unconstrained endpoints
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_report \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} { lappend unconstrained $endpoint }
}
verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0 && ![regexp {Warning|ERROR} $setup_report]}] \
  "[llength $unconstrained] unconstrained [lrange $unconstrained 0 4]"

# Check each macro: orientation, inside the core, clear of the keep-out and of
# every other macro
# Each bank has a live and an image SRAM, and each of the four lanes a
# descriptor SRAM.
set package [open rtl/sre_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam int NUM_BANKS = (\d+);} $package_text -> num_banks]} {
  error "NUM_BANKS not found in rtl/sre_pkg.sv"
}
set expected_macros [expr {2 * $num_banks + 4}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {round(25.0 * $dbu)}]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMax] - $keepout}]
set macros {}
set misoriented {}
set outside {}
set in_keepout {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]} { lappend misoriented "$name [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} { lappend in_keepout $name }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { lappend overlaps "$name/$other" }
  }
}
verdict macro_orientation [expr {[llength $macros] == $expected_macros && [llength $misoriented] == 0}] \
  "[llength $macros] macros of $expected_macros, [llength $misoriented] not fixed at R0 or MY [lrange $misoriented 0 3]"
verdict macro_in_core [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 3]"
verdict macro_keepout [expr {[llength $in_keepout] == 0}] "[llength $in_keepout] in the keep-out [lrange $in_keepout 0 3]"
verdict macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

# Check that every supply pin is on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins off their net [lrange $unconnected 0 3]"

# Trace each supply net from its M9 pins
# Standard cells are not legalized before detailed placement, so the grid is
# traced to the fixed instances (macros, taps) only; the check above covers
# the cells' pins. M8 and M9 get the extraction rules' resistance, which the
# platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  set error_file $report_dir/power_grid_$net.rpt
  set passed [expr {![catch {check_power_grid -net $net -floorplanning -error_file $error_file}]}]
  verdict power_grid_$net $passed [expr {$passed ? "connected to its M9 pins" : "disconnected shapes in $error_file"}]
}

finish
