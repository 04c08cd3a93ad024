# Faulty floorplan for the floorplan check

# Writes a copy of the placed database and of the flow settings with one
# planted fault for each of five checks.

source flow/settings.tcl
set test_dir $build_dir/tests
file mkdir $test_dir
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Turn the first descriptor SRAM to R180
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] at R180"
    break
  }
}

# Move put0_valid to the east edge
set bterm [$block findBTerm put0_valid]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set die [$block getDieArea]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M4] [expr {[$die xMax] - 192}] 100012 [$die xMax] 100036
$pin setPlacementStatus PLACED
puts "fault: put0_valid on the east edge"

# Open the keep-out on M5
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    puts "fault: keep-out open on M5"
  }
}

# Cut chain 3 after its first flip-flop
set first [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "fault: chain 3 cut at [[$iterm getInst] getName]"
    break
  }
}

write_db $test_dir/bad_floorplan.odb

# Let signals route on M8 in a copy of the settings
set source [open flow/settings.tcl]
set text [read $source]
close $source
set copy [open $test_dir/bad_settings.tcl w]
puts $copy [string map {"set max_routing_layer M7" "set max_routing_layer M8"} $text]
close $copy
puts "fault: signals up to M8 in $test_dir/bad_settings.tcl"
