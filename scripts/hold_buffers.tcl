# huila_sre hold buffer breakdown
#
# Finds the buffers that hold repair inserted, by query on a database, and
# sorts them by the stage that added them, by the first pin that each chain
# of them reaches, and, for the scan links between two flip-flops, by the
# clock leaf nets and clock domains of the two flip-flops.
#
# HOLD_DB       the database to judge (a clock tree, global route or ECO stage)
# HOLD_EARLIER  optional list of "stage=database" pairs, earliest first; a
#               buffer is counted to the first stage whose database holds it,
#               and to the stage of HOLD_DB otherwise
# HOLD_STAGE    the name of the stage of HOLD_DB (default "judged")
# HOLD_REPORT   the report file to write
# HOLD_LIMIT    optional: the most hold buffers allowed in all; the script
#               prints HOLD BUFFERS PASS or FAIL and fails above it
#
# Clock arrivals are read at both corners with the flow's constraints and the
# placement estimate of the wires.

source flow/settings.tcl
foreach name {HOLD_DB HOLD_REPORT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set stage_name [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "judged"}]

# A hold buffer carries the name that repair_timing gives it
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Hold buffers of the earlier stages, by name
set stage_order {}
set added_at [dict create]
if {[info exists ::env(HOLD_EARLIER)]} {
  foreach pair $::env(HOLD_EARLIER) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> stage path]} { error "HOLD_EARLIER: cannot read '$pair'" }
    if {![file exists $path]} { error "HOLD_EARLIER: $path does not exist" }
    lappend stage_order $stage
    set earlier [odb::dbDatabase_create]
    odb::read_db $earlier $path
    foreach inst [[[$earlier getChip] getBlock] getInsts] {
      if {[is_hold_buffer $inst] && ![dict exists $added_at [$inst getName]]} {
        dict set added_at [$inst getName] $stage
      }
    }
    odb::dbDatabase_destroy $earlier
  }
}
lappend stage_order $stage_name

load_stage $::env(HOLD_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd min
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers by stage
set hold_buffers {}
set by_stage [dict create]
foreach stage $stage_order { dict set by_stage $stage 0 }
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  lappend hold_buffers $inst
  set stage [expr {[dict exists $added_at [$inst getName]] ? [dict get $added_at [$inst getName]] : $stage_name}]
  dict incr by_stage $stage
}
set removed 0
dict for {name stage} $added_at {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# The first pin that a chain of hold buffers reaches, past the buffers
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master]} {
    switch -- $pin {
      SI { return "SI pin of a scan flip-flop" }
      D { return "D pin of a flip-flop" }
      SE { return "SE pin of a scan flip-flop" }
    }
  }
  if {[string match fake* $master]} { return "SRAM input pin" }
  if {[regexp {^(input|output|port_buffer_)[0-9]+$} [$inst getName]]} { return "Port buffer" }
  return "Logic cell"
}
set kinds {"SI pin of a scan flip-flop" "Port buffer" "D pin of a flip-flop" "Logic cell" "SE pin of a scan flip-flop" "SRAM input pin" "Output port"}
set by_kind [dict create]
foreach kind $kinds { dict set by_kind $kind 0 }
foreach inst $hold_buffers {
  set found ""
  set pending [list [[$inst findITerm Y] getNet]]
  while {$found eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set found "Output port"; break }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set found [sink_kind $iterm]
        break
      }
    }
  }
  if {$found eq ""} { error "hold buffer [$inst getName] reaches no pin" }
  dict incr by_kind $found
}

# Clock leaf net and domain of a register
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}
proc clock_domain {net} {
  set guard 0
  while {$net ne "NULL" && [incr guard] < 100} {
    if {[llength [$net getBTerms]]} { return clk }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net above [$net getName] does not reach a port or clock gate"
}
set domain_of [dict create]
proc domain_of_leaf {net} {
  global domain_of
  set name [$net getName]
  if {![dict exists $domain_of $name]} { dict set domain_of $name [clock_domain $net] }
  return [dict get $domain_of $name]
}
# Early clock arrival at a register's clock pin, which the timer reads at
# the fast corner
proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL"} { error "[$inst getName]/CLK not found by the timer" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} { error "no clock arrival at [$inst getName]/CLK" }
  return [$path arrival]
}
# Where a register lies: in a counter bank's tile or in the channel
proc place_of {inst} {
  if {[regexp {^g_bank\\?\[(\d+)} [$inst getName] -> bank]} { return "bank $bank" }
  return channel
}

# Walk each SI pin back to the register or port that drives it
set link_kinds {"Both on one leaf net" "Two leaves under one clock gate" "Two leaves of the ungated register tree" "A gated group and the register tree" "The groups of two different clock gates"}
foreach kind $link_kinds {
  dict set links $kind 0
  dict set padded $kind 0
  dict set buffered_links $kind 0
  dict set skews $kind {}
  dict set places $kind [dict create]
}
set port_links 0
set port_link_buffers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set source ""
  while {$source eq ""} {
    if {$net eq "NULL"} { error "[$inst getName]/SI is unconnected" }
    if {[llength [$net getBTerms]]} { set source port; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "net [$net getName] has no driver" }
    if {[is_hold_buffer $driver]} {
      incr buffers
      set net [[$driver findITerm A] getNet]
    } elseif {[string match SDFH* [[$driver getMaster] getName]]} {
      set source $driver
    } else {
      # A port buffer on scan_in
      set source port
    }
  }
  if {$source eq "port"} {
    incr port_links
    incr port_link_buffers $buffers
    continue
  }
  set from_leaf [leaf_net $source]
  set to_leaf [leaf_net $inst]
  set from_domain [domain_of_leaf $from_leaf]
  set to_domain [domain_of_leaf $to_leaf]
  if {$from_leaf eq $to_leaf} {
    set kind "Both on one leaf net"
  } elseif {$from_domain eq $to_domain} {
    set kind [expr {$from_domain eq "clk" ? "Two leaves of the ungated register tree" : "Two leaves under one clock gate"}]
  } elseif {$from_domain eq "clk" || $to_domain eq "clk"} {
    set kind "A gated group and the register tree"
  } else {
    set kind "The groups of two different clock gates"
  }
  dict incr links $kind
  dict incr padded $kind $buffers
  if {$buffers} {
    dict incr buffered_links $kind
    # Skew that the buffers pad: how much later the capturing register is
    # clocked than the launching one, at FF
    set skew [expr {[clock_arrival $inst] - [clock_arrival $source]}]
    dict lappend skews $kind $skew
    set from_place [place_of $source]
    set to_place [place_of $inst]
    if {$from_place eq "channel" && $to_place eq "channel"} {
      set where "channel to channel"
    } elseif {$from_place eq $to_place} {
      set where "inside one bank tile"
    } elseif {$from_place eq "channel" || $to_place eq "channel"} {
      set where "bank tile to channel"
    } else {
      set where "two bank tiles"
    }
    set counts [dict get $places $kind]
    dict incr counts $where
    dict set places $kind $counts
  }
}

# Report
set out [open $::env(HOLD_REPORT) w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
say "Hold buffers in $::env(HOLD_DB)"
say ""
say [format "%-40s %8s" "Stage that added them" "Buffers"]
set total 0
foreach stage $stage_order {
  say [format "%-40s %8d" $stage [dict get $by_stage $stage]]
  incr total [dict get $by_stage $stage]
}
say [format "%-40s %8d" "All" $total]
if {$removed} { say "($removed buffers of earlier stages are no longer in the database)" }
say ""
say [format "%-40s %8s" "First pin that the chain reaches" "Buffers"]
foreach kind $kinds {
  say [format "%-40s %8d" $kind [dict get $by_kind $kind]]
}
say ""
say [format "%-42s %7s %8s %9s %12s %12s" "Scan link between two flip-flops" "Links" "Buffers" "Buffered" "Mean skew FF" "Max skew FF"]
foreach kind $link_kinds {
  set values [dict get $skews $kind]
  if {[llength $values]} {
    set mean [format "%.1f ps" [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
    set most [format "%.1f ps" [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  } else {
    set mean -
    set most -
  }
  say [format "%-42s %7d %8d %9d %12s %12s" $kind [dict get $links $kind] [dict get $padded $kind] \
    [dict get $buffered_links $kind] $mean $most]
}
say [format "%-42s %7d %8d" "From a scan_in port" $port_links $port_link_buffers]
say ""
say "Buffered links by where their two flip-flops lie"
foreach kind $link_kinds {
  set counts [dict get $places $kind]
  if {![dict size $counts]} continue
  set parts {}
  dict for {where count} $counts { lappend parts "$where $count" }
  say "  $kind: [join $parts {, }]"
}
close $out

if {[info exists ::env(HOLD_LIMIT)]} {
  if {![string is integer -strict $::env(HOLD_LIMIT)]} { error "HOLD_LIMIT '$::env(HOLD_LIMIT)' is not a whole number" }
  if {$total > $::env(HOLD_LIMIT)} {
    puts "HOLD BUFFERS FAIL: $total hold buffers, limit $::env(HOLD_LIMIT)"
    exit 1
  }
  puts "HOLD BUFFERS PASS: $total hold buffers, limit $::env(HOLD_LIMIT)"
}
