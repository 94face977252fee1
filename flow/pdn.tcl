source $::env(PROJECT_DIR)/flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 carries one pair every 20 um everywhere, so the band keeps most of its
# M6 tracks for the return crossbar while no macro pin is more than about
# 10 um of M5 from M6. M8 and M9 follow the bumps: VDD on a 50 um grid and VSS
# on the same grid moved 25 um in x and y.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
# Each bump feeds a bundle of straps under its 16 um pad, because M8 and M9
# are no thicker than M7 and the deck allows straps 2 um wide at most. Six
# straps 2.6 um apart are asked for, and pdngen keeps every other one, so three
# straps 5.2 um apart stand under each pad. The first bundle is VDD's, the VSS
# bundles stand 25 um on.
set bump_pitch 50.0
set bump_x 25.0
set bump_y 25.0
set strap_width 1.6
set strap_step 2.6
set bundle_straps 6
set rail_spacing [expr { $bump_pitch / 2 - $strap_width }]
for { set strap 0 } { $strap < $bundle_straps } { incr strap } {
  set shift [expr { ($strap - ($bundle_straps - 1) / 2.0) * $strap_step }]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $rail_spacing -pitch $bump_pitch \
    -offset [expr { $bump_y + $shift - $core_y }] -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $rail_spacing -pitch $bump_pitch \
    -offset [expr { $bump_x + $shift - $core_x }] -starts_with POWER
}

# EDGE STRAPS
# No VDD bump lies near the north and east edges, and no VSS bump near the
# south and west edges. Four more straps of that rail run along each such
# edge, 10.4 um apart, and pdngen drops those that come too close to another
# strap.
set edge_straps 4
set edge_pitch [expr { $edge_straps * $strap_step }]
foreach {layer net centre} {M8 VDD 166.5 M9 VDD 266.5 M8 VSS 8.5 M9 VSS 9.0} {
  set origin [expr { $layer eq "M8" ? $core_y : $core_x }]
  set first [expr { $centre - ($edge_straps - 1) / 2.0 * $strap_step - $origin }]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr { $strap_step - $strap_width }] \
    -pitch $edge_pitch -offset $first -nets $net -number_of_straps $edge_straps
}

# Vias between M6 and M7 and between M8 and M9 need wider cut pitches than
# pdngen takes by default, or the cuts break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Macro supply pins run across each macro on M4 and are joined by the M5 straps
# that pass over it. A tag macro is only 8.4 um wide, so the core straps cross
# it once or twice and its current crowded into them. Its own grid adds M5
# straps every 1.08 um and M6 straps every 2.7 um over it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

define_pdn_grid -name tags -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tags -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.078

pdngen
global_connect
check_supplies

# Every macro needs vias from its M4 supply pins to the grid.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach net {VDD VSS} {
    set pin [$inst findITerm $net]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      utl::error FLW 30 "[$inst getName] $net is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    utl::error FLW 31 "$net fails check_power_grid: $message"
  }
}

write_stage
