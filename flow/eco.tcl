source $::env(PROJECT_DIR)/flow/eco_common.tcl
set eco_files $::env(FLOW_DIR)/5_3_eco
set eco_report eco

# PARASITICS BEFORE
set scratch $::env(FLOW_DIR)/5_3_eco_input.odb
write_db $scratch
extract $scratch $::env(FLOW_DIR)/5_3_eco_before.spef
file delete $scratch
set before_figures [figures before]
step_done extract_before

# ROUTING LAYERS
# The same layers as the global route. The adjustments are smaller than the
# global route's: every other net's guides already fill the routed database's
# edges, and with the global route's adjustments the sixth routed database's
# ECO routed 235 nets longer than three times their span (52 before it; a net
# 88 um across took 336 um), and setup fell from -69.7 to -207.4 ps. On the
# same edits, these adjustments took the rerouted nets of more than three
# times their span on the guides from 130 to 101 and the incremental global
# route from 800 to 96 s.
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4-$::flow(MAX_ROUTING_LAYER) 0.0

# STATE BEFORE REPAIR
record_state
global_route -start_incremental
step_done record

# CLOCK AND PORT EDITS
# Leaf drivers are sized against 75 ps at SS, which is about 56 ps at TT.
# The placer is set up first, as in the global route stage.
set leaf_slew_limit 75.0
set balance_window 30.0
detailed_placement
set clock_edit_parasitics extracted
source $::env(PROJECT_DIR)/flow/eco_clock.tcl
release_wires
step_done clock_edits

# ELECTRICAL REPAIR
# The guides that the detailed router saved do not form connected trees for
# the resizer, which stops on them with RSZ-0074. Nets that repair changes are
# therefore estimated from their placement, and all others keep their
# extracted parasitics.
# scan_en and test_mode are freed from case analysis for this step, or repair
# passes over them.
# On the fifth routed database the extraction showed 561 pins over the slew
# limit, repair found 92 nets on its estimates, and 154 of the 173 pins left
# after the route had been over the limit before, most of them worse. Repair
# therefore aims 30% under the limit.
est::set_parasitics_src placement
free_test_controls
repair_design -slew_margin 30
hold_test_controls
freeze_clock_cells 1
release_wires
step_done repair_design

# SETUP AND HOLD REPAIR
# repair_timing goes back to the saved guides while every net has wires. The
# nets changed above have lost theirs, so it keeps the placement estimate.
# Removing a buffer makes the incremental router merge the routes of two
# nets, which fails on the saved guides (GRT-0703), so every buffer stays.
if { [design_is_routed] } {
  utl::warn FLW 86 "repair_design changed nothing, so repair_timing estimates on the saved guides"
}
# The repair aims 15 ps over the target: on the fifth routed database the
# repair ended at 0 ps on these estimates, and the routed, extracted result
# read -54.8 ps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
release_wires
step_done repair_setup

# Hold is repaired with scan_en free, as in the reroute stage: the flow's SDC
# holds it at 0, so its paths into the SE pins are not timed otherwise, and
# sign-off's capture mode, which leaves it free, found five SE pins of BIST
# fail flags up to 9.6 ps short at FF on the ninth database, whose final stage
# read this stage. test_mode stays at 0, as capture mode's constants hold the
# test clock muxes on clk.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0
release_wires
step_done repair_hold

# LEGALIZATION
# Only new and resized cells may move: every other placed cell is locked for
# the placer and released after it.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    incr added
    continue
  }
  if { [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "$added cells added, $resized resized, [llength $locked] held in place"
release_wires
step_done placement

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose

set grt_figures [time_on_global_routes grt]
step_done global_route

# SECOND REPAIR ON THE GLOBAL ROUTES
# The first repair estimated the nets that it changed from their placement.
# On the sixth routed database the incremental route then took some of them
# far round (a slew buffer's net 88 um across on 463 um of guides, through a
# BUFx2 of 354 ps), and setup after the detailed route fell from -69.7 to
# -207.4 ps. Setup and hold are therefore repaired again with the rerouted
# nets on their global routes; what it changes is routed by a second
# incremental global route, and only the cells that it adds or resizes may
# move.
# The nets that this repair changes are estimated from their placement, as in
# the first: with the global routes as the source, the resizer stopped on a
# net whose saved guides reached one of its three pins (RSZ-0074). The
# parasitics already set, on the global routes and from the SPEF, stay.
set snapshot {}
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
est::set_parasitics_src placement
freeze_clock_cells 1
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
foreach pattern $::flow(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
freeze_clock_cells 0
set added2 0
set resized2 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $snapshot $name] } {
    incr added2
    continue
  }
  if { [dict get $snapshot $name] ne [[$inst getMaster] getName] } {
    incr resized2
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
release_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion2.rpt -verbose
puts "second repair: $added2 cells added, $resized2 resized"
incr added $added2
incr resized $resized2
lappend grt_figures "second_repair_cells_added $added2" "second_repair_cells_resized $resized2"
set grt_figures [concat $grt_figures [time_on_global_routes grt2]]
step_done second_repair

# A run that is to be judged at the global route stops here.
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route" } {
  set summary [open $reports/eco_summary.txt w]
  puts $summary [join [concat $before_figures $grt_figures] \n]
  foreach {step seconds} $step_times {
    puts $summary "time_${step}_s $seconds"
  }
  close $summary
  puts [exec cat $reports/eco_summary.txt]
  utl::error FLW 89 "ECO_STOP=global_route: stopped before the detailed route, no database written"
}

# DETAILED ROUTE
route_released
step_done detailed_route

if { $violations > 0 || $unrouted > 0 } {
  write_summary {}
  utl::error FLW 83 "the ECO route ends with $violations DRC markers and $unrouted unrouted nets"
}

# PARASITICS AFTER
# The routed database is the one that the router's session wrote.
extract $::env(OUTPUT_DB) $::env(FLOW_DIR)/5_3_eco_after.spef
set after_figures [figures after]
step_done extract_after
write_summary $after_figures
report_design_area


