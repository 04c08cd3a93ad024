# Functional ECO: the router's own check on the tiles of eco/route_check.py
# ECO_CHECK_DB: a released database (every net regular); ECO_CHECK_TILES: one
# box a line in nm; ECO_CHECK_REPORT: the markers of all tiles.
read_db $::env(ECO_CHECK_DB)
set report [open $::env(ECO_CHECK_REPORT) w]
set tiles [open $::env(ECO_CHECK_TILES)]
set count 0
while {[gets $tiles line] >= 0} {
  if {[llength $line] != 4} { error "route check: unparsed tile line '$line'" }
  set tile_report $::env(ECO_CHECK_REPORT).tile
  file delete $tile_report
  drt::check_drc -box $line -output_file $tile_report -marker_name eco_check_$count
  if {![file exists $tile_report]} { error "route check: no report for tile $line" }
  set in [open $tile_report]
  puts -nonewline $report [read $in]
  close $in
  file delete $tile_report
  incr count
}
close $tiles
close $report
puts "Route check: $count tiles checked"
