# Scan shift netlist and chain description

# Check the database, the stitch's chain listing and the output folder
foreach name {SCAN_DB SCAN_LISTING SCAN_WORK} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach name {SCAN_DB SCAN_LISTING} {
  if {![file readable $::env($name)]} { error "$::env($name) not found" }
}
set work $::env(SCAN_WORK)
file mkdir $work

puts "Reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Leave out taps, fillers and decaps, which have no signal pins and no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
puts "Writing $work/huila_sre.v without [llength $physical] kinds of physical cell"
write_verilog -remove_cells $physical $work/huila_sre.v

# Read the listing: a header line per chain, then its flip-flops from scan_in
set chains {}
set listing [open $::env(SCAN_LISTING)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)$} $line -> chain in_port out_port length]} {
    dict set chains $chain [dict create in $in_port out $out_port length $length flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop] && [info exists chain]} {
    dict with chains $chain { lappend flops $flop }
  } elseif {[string trim $line] ne ""} {
    error "$::env(SCAN_LISTING): cannot read '$line'"
  }
}
close $listing

# Follow one link from a net to a sink through buffers and inverters, and
# return the number of inverters passed
proc link_inversions {net sink} {
  set reached [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set inversions [dict get $reached $net]
    foreach iterm [$net getITerms] {
      if {$iterm eq $sink} { return $inversions }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB\d)} $master]} {
        set step 0
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set step 1
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $reached $out]} {
        dict set reached $out [expr {$inversions + $step}]
        lappend queue $out
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $sink} { return $inversions }
    }
  }
  return -1
}

# Count each chain's inversions along the listed order: every SDFH stage
# inverts, and so does each inverter on a link
set ports_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$ports_in == 0 || [dict size $chains] != $ports_in} {
  error "the listing has [dict size $chains] chains and the design $ports_in scan inputs"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set listed 0
set broken 0
set description [open $work/chains.txt w]
dict for {chain entry} $chains {
  dict with entry {}
  if {[llength $flops] != $length} {
    error "chain $chain lists [llength $flops] flip-flops for length $length"
  }
  set in_bterm [$block findBTerm $in]
  set out_bterm [$block findBTerm $out]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { error "chain $chain: no port $in or $out" }
  set net [$in_bterm getNet]
  set inversions 0
  set from $in
  foreach name [concat $flops [list $out]] {
    if {$name eq $out} {
      set sink $out_bterm
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "chain $chain: no instance $name" }
      set sink [$inst findITerm SI]
    }
    set step [expr {$net eq "NULL" ? -1 : [link_inversions $net $sink]}]
    if {$step < 0} {
      puts "chain $chain: no path from $from to $name"
      incr broken
      set inversions -1
      break
    }
    incr inversions $step
    if {$name ne $out} {
      incr inversions
      set net [[$inst findITerm QN] getNet]
      set from $name
    }
  }
  incr listed $length
  if {$inversions < 0} continue
  puts [format "chain %2d: %4d flip-flops, %4d inversions" $chain $length $inversions]
  puts $description "$chain $length [expr {$inversions % 2}]"
}
close $description

if {$broken} { error "$broken chains do not follow the listing" }
if {$listed != $scan_flops} { error "the chains hold $listed of $scan_flops scan flip-flops" }
puts "Described [dict size $chains] chains of $listed scan flip-flops in $work/chains.txt"
