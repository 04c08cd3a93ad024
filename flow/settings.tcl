# huila_sre flow settings

# Build folders
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/huila_sre"}]
set synth_odb [expr {[info exists ::env(SYNTH_ODB)] ? $::env(SYNTH_ODB) : "$build_dir/orfs/results/asap7/huila_sre/base/1_synth.odb"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Threads
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavors {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L

# Outline
# The core side follows the synthesis of the complete RTL until the RTL
# freezes, and is fixed from then on. The synthesis summary prints the side
# that 53% would give for each new netlist, so a drift shows.
set utilization_target 53.0
# 194.38 um at the synthesis with six banks, rounded up to whole rows and
# sites
set core_side 194.40
set core_margin 1.08

# Power straps: width, spacing, pitch of one net and offset from the core edge
# M7 to M9 repeat every 10.8 um. At 21.6 um the east column of SRAMs lay
# 11 um from the nearest M7 strap, and its current crossed that on the thin
# M6 straps, for a drop of 4.9% (run 04).
set pdn_straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.48 10.8 2.7}
  M8 {1.6 1.6 10.8 2.7}
  M9 {1.6 1.6 10.8 2.7}
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4

# Hold repair margins, ps
# Global route repairs hold last, on its own estimate of the wires, so its
# margin stands for the gap between that estimate and the extracted wires.
# On the routed rebuild of release 1.0 (run 09, make hold-gap), the 103
# endpoints whose global-route estimate lay under 10 ps at FF came out at most
# 3.1 ps worse when extracted, and 99% of the 2,442 between 10 and 15 ps at
# most 4.5 ps worse (largest 7.1). Release 1.0 repaired to 10 ps and its
# worst extracted endpoint lay at 5.6 ps. A margin of 6 ps covers the first
# group with 3 ps to spare and the 99th percentile of the second; the ECO
# stage takes up what is left, by threshold flavour.
# The clock tree stage repairs on a rougher estimate from placement (99% of
# endpoints within 10.5 ps of the extracted, largest 20 ps), and global
# route repairs again after it, so its margin does not try to cover the
# gap: a link that the placement estimate puts a few ps short but the
# global-route estimate does not then gets no buffer. At 2 ps, 1,101 buffers came
# after the clock tree and 386 after global route, against 1,549 and 112 at
# 5 ps (run 09, both with 5 ps after global route).
set hold_margin_cts 2
set hold_margin_global_route 6

# Global routing: part of each layer kept for the detailed router
# M2 and M3 carry the cell pins and the SRAM pin escapes, so they keep more
# room than the upper layers.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
}

# Scan
set scan_chains 16
set scan_balance 0.05

# Open a stage's database with both corners and an SDC, the flow's by default
proc load_stage {db_file {sdc_file constraints/huila_sre_flow.sdc}} {
  global lib_dir vt_flavors macro_masters dont_use_cells platform_dir
  global min_routing_layer max_routing_layer clock_min_layer

  read_db $db_file

  # Silence the kit's known Liberty notes and the second read of each
  # typical-only macro view, which serves the fast corner
  suppress_message STA 1212
  suppress_message STA 1140

  # The kit's fast RVT SIMPLE view is a later release whose XOR and half
  # adder arcs differ from the slow view's, and each read notes every one.
  suppress_message STA 1111

  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach vt $vt_flavors {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }

  # Stop on any warning from the constraints, so that a name that matches
  # nothing never passes unseen
  tee -quiet -variable ::sdc_messages [list read_sdc $sdc_file]
  puts -nonewline $::sdc_messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $::sdc_messages]} {
    error "$sdc_file: warnings while reading the constraints"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
}
