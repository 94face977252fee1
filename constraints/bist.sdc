set constraints [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
create_clock -name tclk -period 2500 [get_ports tclk]

# MODE
# Test mode off: the test clock muxes and the test logic stay idle.
set_case_analysis 0 [get_ports test_mode]

# Scan enable low: scan flops take functional data and clock gates their enables.
set_case_analysis 0 [get_ports scan_en]

# The BIST select stays set through the march, so the RAM inputs take the BIST operation only.
# Each bank has its own copy of the controller's select register, and synthesis
# merges one copy into the controller's register under either name, so both
# names are held. The kit's flops have an inverted output alone, so QN is held low.
set_case_analysis 0 [get_pins -quiet {u_mbist.select*/QN g_bank*.u_bank.bist_select*/QN}]

# The muxes pass clk here. The timer's clock search ignores the constant on their selects,
# so the tclk arc is cut as well, to keep the phase gates' clock off the register trees.
set_disable_timing -from A1 -to Y [get_cells u_clock_root.u_tree_mux_*]

# BOUNDARY AND PORTS
set port_clock clk
source [file join $constraints common.sdc]

# SCAN PORTS
set_input_delay {*}$outside -max 375 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
