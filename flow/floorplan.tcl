# huila_sre floorplan

source flow/settings.tcl
read_db $synth_odb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

# Outline
set die_side [expr {$core_side + 2 * $core_margin}]
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low $core_high $core_high]
source $platform_dir/openRoad/make_tracks.tcl

# Channels and margins
set bank_channel 14.5
set lane_channel 20.0
set fire_spine 10.5
set event_spine 12.5
set bank_row_west 4.0
set bank_row_east 2.0
set lane_row_west 2.0
set keepout_clearance 2.0
set keepout_side 25.0
set macro_halo 1.08

# Keep-out at the north-east corner of the die
set keepout_x [expr {$die_side - $keepout_side}]
set keepout_y [expr {$die_side - $keepout_side}]
create_blockage -region [list $keepout_x $keepout_y $die_side $die_side]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $keepout_x] [to_dbu $keepout_y] [to_dbu $die_side] [to_dbu $die_side]
}

# Trim the rows that run into the keep-out, so that no cell, tap or rail lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $keepout_y] || [$box xMax] <= [to_dbu $keepout_x]} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {([to_dbu $keepout_x] - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Find the macros by master and by their place in the RTL hierarchy
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      lappend found [list $index [$inst getName]]
    }
  }
  return [lsort -integer -index 0 $found]
}
set desc_macros [find_macros fakeram_256x128 {^g_lane\[(\d+)\]\.u_lane\.u_desc\.u_ram$}]
set live_macros [find_macros fakeregfile_128x64 {^g_bank\[(\d+)\]\.u_bank\.u_live\.u_ram$}]
set image_macros [find_macros fakeram7_128x64 {^g_bank\[(\d+)\]\.u_bank\.u_image\.u_ram$}]
set banks [llength $live_macros]
if {[llength $desc_macros] != 4} {
  error "expected 4 descriptor SRAMs, found [llength $desc_macros]"
}
if {[llength $image_macros] != $banks || $banks % 2} {
  error "expected an even number of banks with one live and one image SRAM each"
}

# Read the macro sizes from their masters
foreach {kind master} {desc fakeram_256x128 live fakeregfile_128x64 image fakeram7_128x64} {
  set cell [$db findMaster $master]
  set ${kind}_width [expr {[$cell getWidth] / double($dbu)}]
  set ${kind}_height [expr {[$cell getHeight] / double($dbu)}]
}

# Macro x sits on the site grid. Macro y sits on the M4 track pitch, which
# puts every pin of the west edge on a track in both R0 and MY.
set site_width 0.054
set macro_y_step 0.048
proc put_macro {name x y orient} {
  set x [expr {$::core_low + [snap [expr {$x - $::core_low}] $::site_width]}]
  place_macro -macro_name $name -location [list $x [snap $y $::macro_y_step]] -orientation $orient
}

# Place the descriptor SRAMs upright along the north edge, each pair facing
# its lane channel, the east pair 2 um west of the keep-out
set pair_width [expr {2 * $desc_width + $lane_channel}]
set pair_west [expr {$core_low + $lane_row_west}]
set pair_east [expr {$keepout_x - $keepout_clearance - $pair_width}]
set lane_row_y [expr {$core_high - $desc_height}]
foreach {lane x orient} [list \
    0 $pair_west MY \
    1 [expr {$pair_west + $desc_width + $lane_channel}] R0 \
    2 $pair_east MY \
    3 [expr {$pair_east + $desc_width + $lane_channel}] R0] {
  put_macro [lindex [lsearch -index 0 -inline $desc_macros $lane] 1] $x $lane_row_y $orient
}

# Place the bank tiles in two rows around the event spine, banks 0 up in the
# upper row under the fire spine; each tile is image SRAM (MY), bank channel,
# live SRAM (R0), both SRAMs at the south end of the tile
set banks_per_row [expr {$banks / 2}]
set tile_width [expr {$image_width + $bank_channel + $live_width}]
set tile_height [expr {max($image_height, $live_height)}]
set tile_gap [expr {($core_side - $bank_row_west - $bank_row_east - $banks_per_row * $tile_width) / ($banks_per_row - 1)}]
set upper_row_y [expr {$lane_row_y - $fire_spine - $tile_height}]
set lower_row_y [expr {$upper_row_y - $event_spine - $tile_height}]
set south_band [expr {$lower_row_y - $core_low}]
puts [format "Bank tile gaps %.2f um, south band %.2f um" $tile_gap $south_band]
if {$tile_gap < 2.0} {
  error [format "bank rows do not fit: gaps of %.2f um" $tile_gap]
}
if {$south_band < 8.8} {
  error [format "south band of %.2f um is below the 8.8 um it needs" $south_band]
}
for {set bank 0} {$bank < $banks} {incr bank} {
  set column [expr {$bank % $banks_per_row}]
  set y [expr {$bank < $banks_per_row ? $upper_row_y : $lower_row_y}]
  set x [expr {$core_low + $bank_row_west + $column * ($tile_width + $tile_gap)}]
  put_macro [lindex [lsearch -index 0 -inline $image_macros $bank] 1] $x $y MY
  put_macro [lindex [lsearch -index 0 -inline $live_macros $bank] 1] \
    [expr {$x + $image_width + $bank_channel}] $y R0
}

# Taps and end caps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each group is spread evenly over its span, alternating between the two
# layers of its edge. Pins skip the tracks under same-layer straps, so that
# each escapes straight into the core.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

proc free_track {layer along value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set coords [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $coords 0]
  set step [expr {[lindex $coords 1] - $first}]
  set track [expr {$first + round(($value * $::dbu - $first) / $step) * $step}]
  for {set tries 0} {$tries < 100} {incr tries} {
    set position [expr {$track / double($::dbu)}]
    if {![under_strap $layer $position] && ![pin_taken $layer $position]} {
      dict lappend ::taken $layer $position
      return $position
    }
    set track [expr {$track + ($tries % 2 ? 1 : -1) * ($tries + 1) * $step}]
  }
  error "no free $layer track near $value um"
}

proc under_strap {layer position} {
  if {![dict exists $::straps $layer]} { return 0 }
  lassign [dict get $::straps $layer] width spacing pitch offset
  set clearance 0.1
  set start [expr {$::core_low + $offset - $width / 2 - $clearance}]
  set span [expr {2 * $width + $spacing + 2 * $clearance}]
  set phase [expr {fmod($position - $start, $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  return [expr {$phase < $span}]
}

proc pin_taken {layer position} {
  if {![dict exists $::taken $layer]} { return 0 }
  foreach other [dict get $::taken $layer] {
    if {abs($other - $position) < 0.09} { return 1 }
  }
  return 0
}

proc put_pin {port edge along layer} {
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu)}]
  if {$edge in {top bottom}} {
    set location [list [free_track $layer x $along] [expr {$edge eq "top" ? $::die_side : 0}]]
    set size [list $width $::pin_length]
  } else {
    set location [list [expr {$edge eq "right" ? $::die_side : 0}] [free_track $layer y $along]]
    set size [list $::pin_length $width]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc spread_pins {ports edge from to layers} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    put_pin $port $edge [expr {$from + ($index + 0.5) * $step}] [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
  }
}

set taken {}
set straps {}
foreach layer {M5 M7} {
  dict set straps $layer [dict get $pdn_straps $layer]
}
set pin_length 0.192

# Put each lane's pins above its half of the descriptor pair
set half_pair [expr {$pair_width / 2}]
foreach {lane x} [list 0 $pair_west 1 [expr {$pair_west + $half_pair}] 2 $pair_east 3 [expr {$pair_east + $half_pair}]] {
  spread_pins [ports_matching "^put${lane}_"] top $x [expr {$x + $half_pair}] {M5 M7}
}

# Put the event ports on the west edge, 10 um a port centred on the event
# spine, port 0 northmost
set event_middle [expr {$lower_row_y + $tile_height + $event_spine / 2}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$event_middle + 20.0 - $port * 10.0}]
  spread_pins [ports_matching "^ev${port}_"] left [expr {$top - 10.0}] $top {M4 M6}
}

# Put scan pair i at (i + 0.5) / 16 of the south edge, first, so that the
# other south groups fill the tracks around them
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_side / $scan_chains}]
  put_pin "scan_in\[$chain\]" bottom $x M5
  put_pin "scan_out\[$chain\]" bottom $x M7
}

# Put clock and reset at the centre, configuration 24 um west of them, status
# 24 um east, memory test east of the status pins, scan_en west of the
# configuration pins
set middle [expr {$die_side / 2}]
put_pin clk bottom $middle M5
put_pin rst_n bottom $middle M7
spread_pins [ports_matching {^cfg_}] bottom [expr {$middle - 24.5}] [expr {$middle - 0.5}] {M5 M7}
spread_pins [ports_matching {^sts_}] bottom [expr {$middle + 0.5}] [expr {$middle + 24.5}] {M5 M7}
spread_pins [ports_matching {^mbist_}] bottom [expr {$middle + 25.0}] [expr {$middle + 29.0}] {M5 M7}
put_pin scan_en bottom [expr {$middle - 25.5}] M5

write_db $build_dir/2_1_floorplan.odb
