source $::env(PROJECT_DIR)/flow/load.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# ROUTING LAYERS
# Signals stay on M2 to M7, and clocks on M4 and above. The detailed router
# needs room where the cells' pins are, so M2 and M3 hold back a quarter and a
# fifth. Above them only a tenth is held back: the band channels overflowed on
# M4 to M7 with a quarter held back while the whole route used a third of them.
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::flow(MAX_ROUTING_LAYER) 0.1

# CLOCK TRUNKS
# The trunks from the clock port down to the leaf buffers keep the default
# width and get twice the spacing on M4 to M7, so that their delay follows the
# length of the route and not its neighbours' switching. Twice the width is not
# legal in the kit: its width tables allow only 0.024, 0.12 and 0.216 um and up
# on M4 and M5 and 0.032 and 0.16 um and up on M6 and M7, so a rule of 0.048
# and 0.064 um left 1,161 Rect Only markers after six passes of the detailed
# route (run record "Fourth routed database"). The nets below the leaf buffers
# keep the default rule: with all 1,937 nets above the flops on a wide rule,
# the detailed router's first pass ran 63 minutes to 90% and left 48,894
# violations there, against 21,018 without.
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [um [$layer getWidth]]
  lappend spacings $name [um [expr { 2 * [$layer getSpacing] }]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [tree_nets [[$block findBTerm clk] getNet] 0]
foreach tree {0 1 2 3} {
  lappend trunk_nets {*}[tree_nets [[[$block findInst u_clock_root.u_tree_mux_$tree] findITerm Y] getNet] 1]
}
set trunks 0
foreach net [lsort -unique $trunk_nets] {
  set trunk 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set trunk 1
    if { ![regexp {^(BUFx12|BUFx16|AO22)} [[[$iterm getInst] getMaster] getName]] } {
      set trunk 0
      break
    }
  }
  if { $trunk } {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "clock trunks with the spacing rule: $trunks"

# GLOBAL ROUTE
# pin_access is not run here: it stops with DRT-0074 (no access point) on 397
# ports of the east and west edges, which detailed routing must settle first.
utl::teeStringBegin
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
set routing [utl::teeStringEnd]
set overflow -1
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow
puts "global route overflow $overflow"

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set summary [open $reports/grt_summary.txt w]
puts $summary "overflow $overflow"
puts $summary [format "wns_setup_slow_ps %.1f" [sta::worst_slack -scene slow -max]]
puts $summary [format "tns_setup_slow_ps %.1f" [sta::total_negative_slack -scene slow -max]]
puts $summary [format "wns_hold_fast_ps %.1f" [sta::worst_slack -scene fast -min]]
puts $summary [format "tns_hold_fast_ps %.1f" [sta::total_negative_slack -scene fast -min]]
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/grt_hold.rpt
set clock_lines [clock_summary grt_]
puts [join $clock_lines \n]
set summary [open $reports/grt_summary.txt a]
puts $summary [join $clock_lines \n]
close $summary

# REPAIR ON THE ROUTES
# Slack is repaired once more with the routes' parasitics, and the moved and
# added cells are routed again incrementally.
if { $overflow == 0 } {
  # CLOCK BALANCE ON THE ROUTES
  # The sub-trees and then the leaves are balanced again on the global routes'
  # parasitics, which follow the routed clock wires far closer than the
  # placement's estimates. The sub-trees get one round with a bar of 20 ps,
  # about one root buffer: with a bar of 10 ps and a new global route after
  # each round, their means drifted up by 40 ps over five rounds instead of
  # closing.
  # The placer is set up first: a buffer inserted before it crashed in the
  # placer's legal-position search (signal 8 in pointOffMacro).
  set leaf_slew_limit 75.0
  set balance_window 25.0
  # One BUFx4 delay buffer ahead of a clock gate: 26 to 30 ps a link at SS on
  # the global routes of the ninth database's delay chains.
  set balance_step 28.0
  detailed_placement
  balance_sub_trees grt_tree_delay global_routing 20.0 1
  global_route -start_incremental
  set clock_edit_parasitics global_routing
  source $::env(PROJECT_DIR)/flow/eco_clock.tcl
  estimate_parasitics -global_routing

  free_test_controls
  repair_design
  hold_test_controls
  freeze_clock_cells 1
  repair_timing -setup -repair_tns 0 -max_iterations 300
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 20
  foreach pattern $::flow(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells $pattern]
  }
  freeze_clock_cells 0
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
  set routing [utl::teeStringEnd]
  set overflow -1
  regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing -> overflow
  puts "global route overflow after repair $overflow"
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  set summary [open $reports/grt_summary.txt a]
  puts $summary "repaired_overflow $overflow"
  puts $summary [format "repaired_wns_setup_slow_ps %.1f" [sta::worst_slack -scene slow -max]]
  puts $summary [format "repaired_tns_setup_slow_ps %.1f" [sta::total_negative_slack -scene slow -max]]
  puts $summary [format "repaired_wns_hold_fast_ps %.1f" [sta::worst_slack -scene fast -min]]
  puts $summary [join [clock_summary repaired_] \n]
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $reports/grt_setup_repaired.rpt
}

# Detailed routing starts only from a route without overflow.
if { $overflow == 0 } {
  write_stage
}

# CONGESTION MAP
set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
append picture "save_image -resolution 0.2 $reports/grt_congestion.png"
gui::show $picture false

if { $overflow != 0 } {
  utl::error FLW 70 "global route overflow $overflow"
}
