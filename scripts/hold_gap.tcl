# huila_sre hold slack: wire estimates against extracted wires
#
# Reads a database twice over: once with the wires estimated as a repair
# stage estimates them and once with the extracted parasitics of the same
# netlist after detailed routing, and compares the hold slack of every
# endpoint that either reading puts under GAP_WINDOW ps at FF. The hold
# margin of the repair stands for this gap.
#
# GAP_DB        the database: the global route stage's for GAP_ESTIMATE
#               global_route, which routes it again as that stage does, or
#               any later one for placement
# GAP_ESTIMATE  placement (as after the clock tree) or global_route
# GAP_SPEF      extracted parasitics of the routed database (one file, read
#               for both corners)
# GAP_REPORT  the report file to write
# GAP_WINDOW  slack below which an endpoint is compared, in ps (default 30)

source flow/settings.tcl
foreach name {GAP_DB GAP_SPEF GAP_REPORT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
  if {$name ne "GAP_REPORT" && ![file exists $::env($name)]} { error "$::env($name) does not exist" }
}
set window [expr {[info exists ::env(GAP_WINDOW)] ? $::env(GAP_WINDOW) : 30}]
set ::clock_tree_built 1
load_stage $::env(GAP_DB)
set_propagated_clock [all_clocks]

# Hold slack of each endpoint under the window at FF, in ps
proc endpoint_slacks {window} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $window] {
    set pin [get_full_name [get_property $path_end endpoint]]
    dict set slacks $pin [get_property $path_end slack]
  }
  return $slacks
}

if {![info exists ::env(GAP_ESTIMATE)]} { error "GAP_ESTIMATE is not set" }
switch -- $::env(GAP_ESTIMATE) {
  placement { estimate_parasitics -placement }
  global_route {
    set_layer_adjustments
    pin_access
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  default { error "GAP_ESTIMATE must be placement or global_route, not $::env(GAP_ESTIMATE)" }
}
set estimated [endpoint_slacks $window]
foreach corner {slow fast} { read_spef -corner $corner $::env(GAP_SPEF) }
set extracted [endpoint_slacks $window]
if {![dict size $estimated] || ![dict size $extracted]} {
  error "no endpoint under $window ps: [dict size $estimated] estimated, [dict size $extracted] extracted"
}

# Endpoints in both readings, and the estimate's slack minus the extracted
# and the same by the estimate's slack, since the repair leaves the endpoints
# that it buffered just above its margin
set gaps {}
set scan_gaps {}
set bins {5 10 15 30}
set binned [dict create]
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} continue
  set gap [expr {[dict get $estimated $pin] - $slack}]
  lappend gaps $gap
  if {[string match */SI $pin]} { lappend scan_gaps $gap }
  foreach top $bins {
    if {[dict get $estimated $pin] < $top} {
      dict lappend binned $top $gap
      break
    }
  }
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
set out [open $::env(GAP_REPORT) w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
say "Hold slack at FF under $window ps, $::env(GAP_ESTIMATE) estimate against extracted wires, $::env(GAP_DB)"
say [format "Endpoints: %d estimated, %d extracted, %d in both (%d SI pins)" \
  [dict size $estimated] [dict size $extracted] [llength $gaps] [llength $scan_gaps]]
if {![llength $gaps]} { error "no endpoint in both readings" }
foreach {label values} [list "All endpoints" $gaps "SI pins" $scan_gaps] {
  if {![llength $values]} continue
  say [format "%-14s estimate minus extracted: mean %.2f ps, median %.2f, 99%% %.2f, largest %.2f, smallest %.2f" \
    $label [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [quantile $values 0.5] \
    [quantile $values 0.99] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}
set bottom "below"
foreach top $bins {
  if {![dict exists $binned $top]} continue
  set values [dict get $binned $top]
  say [format "Estimated slack %s %s ps: %d endpoints, gap median %.2f ps, 99%% %.2f, largest %.2f" \
    $bottom $top [llength $values] [quantile $values 0.5] [quantile $values 0.99] [tcl::mathfunc::max {*}$values]]
  set bottom "from $top to"
}
say [format "Worst hold slack at FF: %.2f ps estimated, %.2f ps extracted" \
  [tcl::mathfunc::min {*}[dict values $estimated]] [tcl::mathfunc::min {*}[dict values $extracted]]]
close $out
