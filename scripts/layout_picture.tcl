# Layout picture: dump of die, macros, blockages, cells and pins
# PICTURE_MARK, if set, is a name pattern of cells to mark (the ECO's cells)
set db_file $::env(PICTURE_DB)
set mark [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]
set dump_file $::env(PICTURE_DUMP)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $dump_file w]

# Write the die, then each shape in microns
proc box_line {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
box_line $out die [$block getDieArea] $dbu
box_line $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {$kind eq "cell" && [[$inst getMaster] getType] ne "CORE"} { continue }
  if {$kind eq "cell" && $mark ne "" && [string match $mark [$inst getName]]} { set kind mark }
  box_line $out $kind [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    box_line $out pin [$pin getBBox] $dbu
  }
}
close $out
