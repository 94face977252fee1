source /opt/signoff/sdc.tcl

# CLOCK MARGINS
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM macros have a typical view only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# PORT CLOCKS
# The test inputs count from port_clock's mean arrival, the resets from its ideal edge (RESETS below). The
# data ports count from each clock in data_port_clocks (default port_clock), one set of delays per clock, so
# that in shift mode a port that reaches registers on several phases is timed against each phase's own arrival.
set outside [at_mean_arrival $port_clock]
set tclk_outside [at_mean_arrival tclk]
if {![info exists data_port_clocks]} {
  set data_port_clocks [list $port_clock]
}
set data_outsides {}
foreach data_port_clock $data_port_clocks {
  lappend data_outsides [at_mean_arrival $data_port_clock]
}

# RESETS
# The timer follows no path through a flop's preset or clear arc unless told to. The assertion bounds below run
# through the synchronizers' SETN and RESETN to QN, so they reach the port gates and registers behind them.
set ::sta_preset_clear_arcs_enabled 1

# rst_n asserts asynchronously through its synchronizer into every register and port gate.
# Bound that spread to one clk cycle from the pin, and leave its release to the synchronizer's own timing. The
# bound ignores clock latency, so the input delay counts from the clock's ideal edge rather than the mean arrival.
set_input_delay -clock $port_clock 0 [get_ports rst_n]
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n asserts asynchronously into the phase counter and gates, bounded to one tclk cycle from the pin likewise.
set_input_delay -clock tclk 0 [get_ports trst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CU PORTS
set cu_inputs [get_ports {cu*_req_valid cu*_req_wave* cu*_req_addr* cu*_rsp_credit}]
set cu_outputs [get_ports {cu*_req_ready cu*_rsp_valid cu*_rsp_wave* cu*_rsp_data*}]
foreach data_outside $data_outsides {
  set_input_delay {*}$data_outside -max 375 -add_delay $cu_inputs
  set_input_delay {*}$data_outside -min 0 -add_delay $cu_inputs
  set_output_delay {*}$data_outside -max 375 -add_delay $cu_outputs
  set_output_delay {*}$data_outside -min 0 -add_delay $cu_outputs
}

# L2 PORTS
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_kind l2_rsp_id* l2_rsp_beat l2_rsp_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_rsp_credit}]
foreach data_outside $data_outsides {
  set_input_delay {*}$data_outside -max 470 -add_delay $l2_inputs
  set_input_delay {*}$data_outside -min 0 -add_delay $l2_inputs
  set_output_delay {*}$data_outside -max 470 -add_delay $l2_outputs
  set_output_delay {*}$data_outside -min 0 -add_delay $l2_outputs
}

# TEST AND STATUS PORTS
set test_inputs [get_ports {test_mode scan_en}]
set status_outputs [get_ports {bist_done bist_fail* err_tag_parity}]
set_input_delay {*}$outside -max 375 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
foreach data_outside $data_outsides {
  set_output_delay {*}$data_outside -max 375 -add_delay $status_outputs
  set_output_delay {*}$data_outside -min 0 -add_delay $status_outputs
}

# SCAN PHASE
set_output_delay {*}$tclk_outside -max 375 [get_ports scan_phase*]
set_output_delay {*}$tclk_outside -min 0 [get_ports scan_phase*]
