# Worst setup and hold paths

# Usage: CORNER=slow|fast [WORST_DB=db] [SPEF=file] openroad -exit -no_init scripts/worst_paths.tcl
# Writes worst_paths_CORNER.txt in the report folder, summary lines first.
source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists {slow SS fast FF} $corner]} { error "CORNER must be slow or fast, not '$corner'" }
set process [dict get {slow SS fast FF} $corner]
set database [expr {[info exists ::env(WORST_DB)] ? $::env(WORST_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/views/huila_sre.spef"}]
foreach input [list $database $spef] {
  if {![file exists $input]} { error "$input not found" }
}
set modes {func mbist shift}

# Run each mode in a session of its own
# The port delays refer to a reference pin, and OpenSTA can neither replace
# nor unset such a delay, so a second mode's constraints fail in a session
# that has read the first.
if {![info exists ::env(MODE)]} {
  set output $report_dir/worst_paths_$corner.txt
  file delete $output
  foreach mode $modes {
    file delete $report_dir/worst_paths_${corner}_$mode.txt
  }
  foreach mode $modes {
    puts "Timing $mode at the $corner corner"
    set ::env(MODE) $mode
    if {[catch {exec openroad -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr}]} {
      error "the $mode session at the $corner corner failed"
    }
  }
  unset ::env(MODE)

  # Join the summaries, then the full reports
  set summary {}
  set reports {}
  foreach mode $modes {
    set part $report_dir/worst_paths_${corner}_$mode.txt
    if {![file exists $part]} { error "$part was not written" }
    set channel [open $part]
    foreach line [split [string trimright [read $channel] \n] \n] {
      if {[string match "WORST *" $line]} {
        lappend summary $line
      } else {
        lappend reports $line
      }
    }
    close $channel
    file delete $part
  }
  if {[llength $summary] != 2 * [llength $modes]} {
    error "[llength $summary] summary lines at the $corner corner, not [expr {2 * [llength $modes]}]"
  }
  set channel [open $output w]
  puts $channel "Worst setup and hold paths at the $corner corner ($process)"
  puts $channel "Database $database"
  puts $channel "Parasitics $spef"
  puts $channel ""
  puts $channel [join $summary \n]
  puts $channel ""
  puts $channel [join $reports \n]
  close $channel
  puts [join $summary \n]
  puts "Wrote $output"
  exit
}

# One mode
set mode $::env(MODE)
if {$mode ni $modes} { error "MODE must be one of $modes, not '$mode'" }
set sdc_file constraints/huila_sre_$mode.sdc
set part $report_dir/worst_paths_${corner}_$mode.txt
file delete $part
puts "Reading $database at $process with $sdc_file"
read_db $database

# Read this corner's libraries only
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

# Read the parasitics before the constraints: the port budgets count from a
# register at the mean clock arrival (at_mean_arrival), which the constraints
# choose when they are read, and on unannotated wires they chose another
# register (run 11: 227.8 ps at FF against sign-off's 218.9 ps, which moved
# the worst port path by 8.9 ps). They are read again below, after the
# constraints' loads and drivers.
source $platform_dir/setRC.tcl
read_spef $spef

# Read the constraints, stopping at any warning
set ::clock_tree_built 1
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $sdc_messages]} {
  error "$sdc_file: warnings while reading the constraints"
}
source $platform_dir/setRC.tcl

# Read the parasitics and require every driver annotated
tee -quiet -variable spef_messages [list read_spef $spef]
puts -nonewline $spef_messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $spef_messages]} {
  error "$spef: warnings while reading the parasitics"
}
tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation count in the report"
}
if {$unannotated > 0 || $partial > 0} {
  error "$spef leaves $unannotated drivers unannotated and $partial partly annotated"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set summary {}
set reports {}
foreach check {setup hold} min_max {max min} {
  # Take the worst constrained path over every path group
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max] {
    if {[$path_end is_unconstrained]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} { error "no $check path in $mode at the $corner corner" }

  # Read everything from the path end before the next report, which frees it
  set path [$worst path]
  set start [$path start_path]
  set start_pin [$start pin]
  set end_pin [$worst pin]
  set start_arrival [$start arrival]
  set arrival [$worst data_arrival_time]
  set required [$worst data_required_time]
  set slack [$worst slack]
  set capture [$worst target_clk_delay]
  set margin [$worst margin]
  set period [[$worst target_clk] period]
  set output_delay [$worst is_output_delay]
  set launch_pin [lindex [$path pins] [expr {[lsearch -exact [$path pins] $start_pin] + 1}]]

  # Add up cell and wire delays from the startpoint on
  set cell 0.0
  set wire 0.0
  set previous $start_arrival
  foreach point [lrange [get_property $worst points] 1 end] {
    set delay [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {[[$point pin] is_driver]} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  if {abs($previous - $arrival) > 1e-14} { error "the points of the $check path do not reach its arrival" }

  tee -quiet -variable report [list report_checks -path_delay $min_max -to $end_pin \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  if {![regexp -line {^ *([-0-9.]+) +slack} $report -> reported_slack]} {
    error "no slack in the $check report of $mode"
  }
  if {abs($reported_slack - [ps $slack]) > 0.06} {
    error "the $check report of $mode shows $reported_slack ps, the path $slack s"
  }

  # Split the start into launch latency and clock to output, or input delay
  if {[$start_pin is_top_level_port]} {
    if {![regexp -line {([-0-9.]+) +[-0-9.]+ +(?:[v^] +)?input external delay} $report -> input_delay]} {
      error "no input delay in the $check report of $mode"
    }
    set port [expr {$input_delay * 1e-12}]
    set launch [expr {$start_arrival - $port}]
  } else {
    if {$launch_pin eq "" || [$launch_pin instance] ne [$start_pin instance]} {
      error "no clock pin next to [get_full_name $start_pin] on the $check path"
    }
    set launch_path [sta::vertex_worst_arrival_path_rf [lindex [$launch_pin vertices] 0] rise $min_max]
    if {$launch_path eq "NULL"} { error "no clock arrival at [get_full_name $launch_pin]" }
    set launch [$launch_path arrival]
    if {$launch > $start_arrival} { error "the clock at [get_full_name $launch_pin] arrives after its output" }
    set port 0.0
    set cell [expr {$cell + $start_arrival - $launch}]
  }

  # Split the required time into the check, output delay and uncertainty
  set library [expr {$output_delay ? 0.0 : $margin}]
  if {$check eq "setup"} {
    set port [expr {$port + ($output_delay ? $margin : 0.0)}]
    set uncertainty [expr {$period + $capture - $margin - $required}]
  } else {
    set port [expr {$port - ($output_delay ? $margin : 0.0)}]
    set uncertainty [expr {$required - $capture - $margin}]
  }

  # Hold the uncertainty to the report's, so that no exception hides in it
  if {![regexp -line {([-0-9.]+) +[-0-9.]+ +clock uncertainty} $report -> reported_uncertainty]
      || ![regexp -line {([-0-9.]+) +[-0-9.]+ +clock reconvergence pessimism} $report -> pessimism]} {
    error "no clock uncertainty in the $check report of $mode"
  }
  set expected [expr {($check eq "setup" ? -1 : 1) * ($reported_uncertainty + $pessimism)}]
  if {abs([ps $uncertainty] - $expected) > 0.15} {
    error "the $check split of $mode leaves [ps $uncertainty] ps for uncertainty, the report $expected ps"
  }

  set line [format "WORST mode=%s corner=%s check=%s slack=%s start=%s end=%s" $mode $corner $check \
    [ps $slack] [get_full_name $start_pin] [get_full_name $end_pin]]
  foreach {name value} [list launch $launch port $port cell $cell wire $wire capture $capture \
      library $library uncertainty $uncertainty period $period] {
    append line " $name=[ps $value]"
  }
  puts $line
  lappend summary $line
  lappend reports "== $mode $check, $corner corner, $sdc_file" $report
}

set channel [open $part w]
puts $channel [join $summary \n]
puts $channel [join $reports \n]
close $channel
puts "Wrote $part"
