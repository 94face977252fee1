set constraints [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name tclk -period 2500 [get_ports tclk]

# Each phase gate passes one tclk pulse in four, 1.25 ns wide, the phases 2.5 ns apart.
create_generated_clock -name tclk_ph0 -source [get_ports tclk] -edges {1 2 9} [get_pins u_clock_root.u_phase_gate_0.u_icg/GCLK]
create_generated_clock -name tclk_ph1 -source [get_ports tclk] -edges {3 4 11} [get_pins u_clock_root.u_phase_gate_1.u_icg/GCLK]
create_generated_clock -name tclk_ph2 -source [get_ports tclk] -edges {5 6 13} [get_pins u_clock_root.u_phase_gate_2.u_icg/GCLK]
create_generated_clock -name tclk_ph3 -source [get_ports tclk] -edges {7 8 15} [get_pins u_clock_root.u_phase_gate_3.u_icg/GCLK]

# MODE
# Test mode on: the test clock muxes follow scan_en.
set_case_analysis 1 [get_ports test_mode]

# Scan enable high: every sub-tree takes its shift phase and the scan flops shift.
set_case_analysis 1 [get_ports scan_en]

# clk plays no part in shift, since every mux selects its phase, so it is held low and needs no budget.
set_case_analysis 0 [get_ports clk]

# BOUNDARY AND PORTS
# The reset and test inputs count from tclk. The CU, L2 and status ports reach scan flops on
# all four phases, whose trees are some 700 ps longer than tclk's path to the phase counter,
# so they count from each phase's mean arrival instead of tclk's.
set port_clock tclk
set data_port_clocks {tclk_ph0 tclk_ph1 tclk_ph2 tclk_ph3}
source [file join $constraints common.sdc]

# SCAN PORTS
source [file join $constraints scan_chains.tcl]
foreach phase {0 1 2 3} {
  set phase_outside($phase) [at_mean_arrival tclk_ph$phase]
}
for {set chain 0} {$chain < 32} {incr chain} {
  set scan_input [get_ports [format {scan_in[%d]} $chain]]
  set scan_output [get_ports [format {scan_out[%d]} $chain]]
  set_input_delay {*}$phase_outside([lindex $scan_in_phase $chain]) -max 4000 $scan_input
  set_input_delay {*}$phase_outside([lindex $scan_in_phase $chain]) -min 0 $scan_input
  set_output_delay {*}$phase_outside([lindex $scan_out_phase $chain]) -max 4000 $scan_output
  set_output_delay {*}$phase_outside([lindex $scan_out_phase $chain]) -min 0 $scan_output
}
