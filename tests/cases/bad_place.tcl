# Faulty inputs for the placed design check

# Writes two constraint files and two databases, each with the faults of one
# group of checks, from the placed database in PLACED_DB.

source flow/settings.tcl
set test_dir $build_dir/tests
file mkdir $test_dir

# Name a port that does not exist
set stream [open $test_dir/bad_names.sdc w]
puts $stream "source constraints/huila_sre_func.sdc"
puts $stream "set_input_delay -clock clk 100 \[get_ports ev4_valid\]"
close $stream
puts "fault: bad_names.sdc names ev4_valid"

# Leave the put outputs without an output delay
set source [open constraints/huila_sre_common.sdc]
set text [read $source]
close $source
set cut [regsub -all -line {^set_output_delay .* \$put_outputs$} $text {}]
if {$cut eq $text} { error "no put output delay found to remove" }
set stream [open $test_dir/bad_common.sdc w]
puts $stream $cut
close $stream
set stream [open $test_dir/bad_unconstrained.sdc w]
puts $stream "set clock_period 1250"
puts $stream "set_case_analysis 0 \[get_ports scan_en\]"
puts $stream "set_case_analysis 0 \[get_ports mbist_mode\]"
puts $stream "source $test_dir/bad_common.sdc"
close $stream
puts "fault: bad_unconstrained.sdc has no output delay on the put outputs"

proc load_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(PLACED_DB)
  return $db
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc move {inst x y {orient {}}} {
  $inst setPlacementStatus PLACED
  if {$orient ne ""} { $inst setOrient $orient }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Macro faults: a turned descriptor SRAM, an image SRAM on top of another, a
# live SRAM half out of the core, another in the keep-out
set db [load_copy]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set descs [macros_of $block fakeram_256x128]
set images [macros_of $block fakeram7_128x64]
set lives [macros_of $block fakeregfile_128x64]

set turned [lindex $descs 0]
set box [$turned getBBox]
move $turned [$box xMin] [$box yMin] R180
puts "fault: [$turned getName] at R180"

set under [[lindex $images 1] getBBox]
move [lindex $images 0] [expr {[$under xMin] + 2 * $dbu}] [$under yMin]
puts "fault: [[lindex $images 0] getName] over [[lindex $images 1] getName]"

set outside [lindex $lives 0]
move $outside [expr {-[[$outside getBBox] getDX] / 2}] [[$outside getBBox] yMin]
puts "fault: [$outside getName] half out of the core"

set intruder [lindex $lives end]
set box [$intruder getBBox]
move $intruder [expr {[$die xMax] - [$box getDX] - 2 * $dbu}] [expr {[$die yMax] - [$box getDY] - 2 * $dbu}]
puts "fault: [$intruder getName] in the keep-out"
odb::write_db $db $test_dir/bad_macros.odb
odb::dbDatabase_destroy $db

# Supply faults: a macro and a cell off their supply nets, and a macro
# moved after the grid was built
set db [load_copy]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set macro [lindex [macros_of $block fakeram_256x128] end]
[$macro findITerm VDD] disconnect
puts "fault: [$macro getName]/VDD disconnected"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VSS] ne "NULL"} {
    [$inst findITerm VSS] disconnect
    puts "fault: [$inst getName]/VSS disconnected"
    break
  }
}
set shifted [lindex [macros_of $block fakeram_256x128] 2]
set box [$shifted getBBox]
move $shifted [$box xMin] [expr {[$box yMin] - round(0.192 * $dbu)}]
puts "fault: [$shifted getName] moved 0.192 um south, between its grid vias"
odb::write_db $db $test_dir/bad_supply.odb
odb::dbDatabase_destroy $db
