# SLVT share of cells

# Usage: VT_DB=db [SLVT_LIMIT=28] openroad -exit -no_init scripts/check_vt.tcl
# Counts standard cells by threshold flavour, taps and fillers aside, and
# fails when the SLVT share exceeds the limit.
set database $::env(VT_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
if {![file exists $database]} { error "$database not found" }
read_db $database

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    error "no threshold flavour in the name of $master"
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} { error "no standard cell in $database" }

dict for {flavour count} $counts {
  puts [format "VT %-3s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "VT CHECK FAIL: SLVT %.2f%% of %d cells, above %.1f%%" $share $total $limit]
  exit 1
}
puts [format "VT CHECK PASS: SLVT %.2f%% of %d cells, limit %.1f%%" $share $total $limit]
