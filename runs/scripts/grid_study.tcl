# Static drop of a placed database's grid under uniform activity, with the
# bumps as 16 um pads on the 50 um grids and each macro at its estimated power.
# GRID=as_built keeps the database's grid, GRID=flow rebuilds it from the
# committed flow/pdn.tcl. Only comparisons between grids mean anything here.
source $::env(PROJECT_DIR)/checks/phys/common.tcl
set check grid_study
load_design
set block [ord::get_db_block]

# GRID
if { $::env(GRID) eq "flow" } {
  pdngen -ripup
  pdngen -reset
  set script [read [open $::env(PROJECT_DIR)/flow/pdn.tcl]]
  set first [string first "# SUPPLY NETS" $script]
  set last [string first "\npdngen\n" $script]
  eval [string range $script $first $last]
  pdngen
  global_connect
} elseif { $::env(GRID) ne "as_built" } {
  stop "GRID is $::env(GRID), expected as_built or flow"
}

# POWER
set ::clock_tree_built 0
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if { [$master isBlock] } {
    set milliwatts [expr { [string match *fakeram* [$master getName]] ? 3.0 : 1.2 }]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr { $milliwatts * 1e-3 }]
  }
}

# DROP
set out $::env(REPORT_DIR)
file mkdir $out
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach net {VDD VSS} x0 {25 50} y0 {25 50} voltage {0.63 0.0} {
  set file [open $out/$net.vsrc w]
  for { set x $x0 } { $x + 8 <= 275.6 } { set x [expr { $x + 50 }] } {
    for { set y $y0 } { $y + 8 <= 175.0 } { set y [expr { $y + 50 }] } {
      puts $file "$x,$y,16.0,$voltage"
    }
  }
  close $file
  analyze_power_grid -net $net -corner slow -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
