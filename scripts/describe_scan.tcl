# huila_sre scan chain description

source flow/settings.tcl
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]
set views_dir $build_dir/views
file mkdir $views_dir
set output $views_dir/huila_sre_scan_chains.txt
file delete $output
puts "Tracing the scan chains of $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {master} { return [regexp {^(BUF|HB)} $master] }
proc is_inverter {master} { return [regexp {^INV} $master] }
proc is_scan_flop {master} { return [regexp {^SDFH} $master] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Find what a net shifts into: the SI pins and scan outputs that it reaches
# through buffers and inverters, each with the inversions on the way
proc successors {net inversions {seen {}}} {
  set found {}
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} { return $found }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[is_buffer $master]} {
      lappend found {*}[successors [output_net $inst] $inversions $seen]
    } elseif {[is_inverter $master]} {
      lappend found {*}[successors [output_net $inst] [expr {$inversions + 1}] $seen]
    }
  }
  return $found
}

# Find the port that drives a net through buffers and inverters
proc driving_port {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[is_inverter $master]} {
      incr inversions
    } elseif {![is_buffer $master]} {
      break
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return {}
}

# Count the scan flip-flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} { incr scan_flops }
}

# Walk each chain from scan_in to scan_out
set chains {}
set on_chain [dict create]
set bad_enables {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} { error "no port scan_in\[$chain\]" }
  set net [$in_port getNet]
  set inversions 0
  set stages {}
  while 1 {
    set next [successors $net $inversions]
    if {[llength $next] != 1} {
      set names {}
      foreach entry $next {
        lappend names [expr {[lindex $entry 0] eq "flop" ? [[lindex $entry 1] getName] : [lindex $entry 1]}]
      }
      error "chain $chain breaks after [llength $stages] stages: [llength $next] successors ([lrange $names 0 4])"
    }
    lassign [lindex $next 0] kind target inversions
    if {$kind eq "port"} {
      set out_port $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} { error "$name is on chain [dict get $on_chain $name] and chain $chain" }
    dict set on_chain $name $chain
    if {[driving_port [[$target findITerm SE] getNet]] ne {scan_en 0}} { lappend bad_enables $name }
    set box [$target getBBox]
    lappend stages [list $name [[$target getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    # Each SDFH flip-flop drives the chain from QN
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$out_port ne "scan_out\[$chain\]"} { error "chain $chain ends at $out_port" }
  lappend chains [list $chain "scan_in\[$chain\]" $out_port $inversions $stages]
  puts [format "chain %2d: %d flip-flops, %d inversions" $chain [llength $stages] $inversions]
}

# Every SE must come from scan_en without inversion
if {[llength $bad_enables]} {
  error "[llength $bad_enables] scan enables not driven by scan_en: [lrange $bad_enables 0 4]"
}

# Summarize the lengths
set lengths {}
foreach entry $chains { lappend lengths [llength [lindex $entry 4]] }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set off_chain [expr {$scan_flops - [dict size $on_chain]}]

# Write the description
set stream [open $output w]
puts $stream "# huila_sre scan chains"
puts $stream "# Generated by scripts/describe_scan.tcl from $database"
puts $stream "# by tracing each chain from scan_in through the SI and QN pins, buffers"
puts $stream "# and inverters to scan_out. Stages are listed from scan_in, with the"
puts $stream "# placed centre of each flip-flop in um. Instance names are those of the"
puts $stream "# netlist, where Verilog writes them as escaped identifiers."
puts $stream ""
puts $stream "Shift: scan_en high, clk at 100 MHz. Every stage drives the chain from"
puts $stream "QN, so scan_out\[i\] shows the bit applied at scan_in\[i\] after as many"
puts $stream "clocks as the chain is long, inverted when the inversion count is odd."
puts $stream ""
puts $stream [format "chains          %d" [llength $chains]]
puts $stream [format "scan enable     scan_en, active high, on all %d flip-flops" [dict size $on_chain]]
puts $stream [format "scan flip-flops %d, %d of them on no chain" $scan_flops $off_chain]
puts $stream [format "lengths         %d to %d (%.2f%% apart)" $shortest $longest $spread]
puts $stream ""
puts $stream [format "%-6s %-13s %-14s %7s %11s" chain scan_in scan_out length inversions]
foreach entry $chains {
  lassign $entry chain in_port out_port inversions stages
  puts $stream [format "%-6d %-13s %-14s %7d %11d" $chain $in_port $out_port [llength $stages] $inversions]
}
puts $stream ""
puts $stream [format "  %5s %-28s %9s %9s  %s" stage master "x (um)" "y (um)" instance]
foreach entry $chains {
  lassign $entry chain in_port out_port inversions stages
  puts $stream ""
  puts $stream "chain $chain $in_port $out_port length [llength $stages] inversions $inversions"
  set position 0
  foreach stage $stages {
    lassign $stage name master x y
    puts $stream [format "  %5d %-28s %9.3f %9.3f  %s" [incr position] $master $x $y [string map {\\ ""} $name]]
  }
}
close $stream

puts [format "%d chains of %d to %d flip-flops (%.2f%% apart), %d scan flip-flops on no chain" \
  [llength $chains] $shortest $longest $spread $off_chain]
puts "Wrote $output"
