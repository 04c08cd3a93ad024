# huila_sre synthesis summary

source flow/settings.tcl
read_db $synth_odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} { return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}] }

# Count cells by kind and by threshold voltage
set cells 0
set buffers 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr by_vt $vt }
  if {[regexp {^(BUF|INV|HB)} $name]} { incr buffers }
  if {[regexp {^ICG} $name]} { incr clock_gates }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { incr flops }

  # The floorplan swaps each DFFHQN for the SDFHx1 of its Vt
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $name -> vt]} {
    set twin [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [area_of $twin] - [area_of $master]}]
  }
}

# Derive the core side at the target utilization, scan flip-flops counted
set needed_side [expr {sqrt(($cell_area + $scan_growth + $macro_area) / ($utilization_target / 100.0))}]

set flop_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { dict incr flop_masters $name }
}

set summary [open $report_dir/synth_summary.txt w]
foreach stream [list stdout $summary] {
  puts $stream [format "Standard cells                 %8d" $cells]
  puts $stream [format "  without buffers, inverters   %8d" [expr {$cells - $buffers}]]
  puts $stream [format "  flip-flops and latches       %8d" $flops]
  puts $stream [format "  clock gates                  %8d" $clock_gates]
  dict for {vt count} $by_vt {
    puts $stream [format "  %-4s Vt                      %8d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $stream [format "Macros                         %8d" $macros]
  puts $stream [format "Standard cell area             %10.1f um2" $cell_area]
  puts $stream [format "  scan flip-flop growth        %10.1f um2" $scan_growth]
  puts $stream [format "Macro area                     %10.1f um2" $macro_area]
  puts $stream [format "Core side at %.0f%%              %10.2f um (fixed in settings: %.2f um)" \
    $utilization_target $needed_side $core_side]
  dict for {name count} $flop_masters {
    puts $stream [format "  %-28s %8d" $name $count]
  }
}
close $summary
