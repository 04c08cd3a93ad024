# huila_sre clock and port constraints

# Each mode file sets clock_period (ps) and its case analysis, then reads
# this file from the project root.

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their arcs get twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event ports, west edge
set event_inputs [get_ports {ev*_valid ev*_data[*]}]
set event_outputs [get_ports {ev*_ready}]
set_input_delay {*}$outside -max 550 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs
set_output_delay {*}$outside -max 550 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Put lanes, north edge
set put_inputs [get_ports {put*_ready}]
set put_outputs [get_ports {put*_valid put*_data[*]}]
set_input_delay {*}$outside -max 500 $put_inputs
set_input_delay {*}$outside -min 0 $put_inputs
set_output_delay {*}$outside -max 500 $put_outputs
set_output_delay {*}$outside -min 0 $put_outputs

# Configuration, status, reset and test pins, south edge
set south_inputs [get_ports {rst_n cfg_valid cfg_data[*] sts_ready scan_en scan_in[*] mbist_mode mbist_start}]
set south_outputs [get_ports {cfg_ready sts_valid sts_data[*] scan_out[*] mbist_done mbist_fail[*]}]
set_input_delay {*}$outside -max 650 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 650 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
