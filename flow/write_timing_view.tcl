# huila_sre timing view at one corner

source flow/settings.tcl

# Pick the corner, and the mode whose constraints are written in place of the
# Liberty model, if any
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]
set views_dir $build_dir/views
file mkdir $views_dir
if {![dict exists {slow SS fast FF} $corner]} { error "CORNER must be slow or fast, not $corner" }
set process [dict get {slow SS fast FF} $corner]

# Name the output and remove the old one
if {$mode eq ""} {
  set sdc_file constraints/huila_sre_views.sdc
  set output $views_dir/huila_sre_$process.lib
} else {
  set sdc_file constraints/huila_sre_$mode.sdc
  set output $views_dir/huila_sre_$mode.sdc
}
file delete $output
puts "Writing $output from $database at $process with $sdc_file"
read_db $database

# Read this corner's libraries only
# Several corners in one session let the fast view take the slow corner's
# clock arrivals, which would hide hold misses at the top level.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the extracted parasitics, or estimate them before routing. They come
# before the constraints, because the port budgets count from a register at
# the mean clock arrival (at_mean_arrival), which the constraints choose when
# they are read: on unannotated wires they chose another register than
# sign-off did (release 1.1, run 11: _128836_/CLK at SS, 4.7 ps off in
# required time).
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
  set spef $views_dir/huila_sre.spef
  if {![file exists $spef]} { error "$database is routed but $spef is missing" }
  read_spef $spef
} else {
  puts "Note: $database is not routed, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Read the constraints, stopping at any warning
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $sdc_messages]} {
  error "$sdc_file: warnings while reading the constraints"
}

# Read the parasitics again, so that the constraints' loads reach every net
if {$routed} {
  read_spef $spef
}

# Write the view
if {$mode eq ""} {
  write_timing_model -library_name huila_sre_$process -cell_name huila_sre $output
} else {
  write_sdc -no_timestamp $output
}
if {![file exists $output]} { error "$output was not written" }
puts "Wrote $output"
