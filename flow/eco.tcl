source $::env(PROJECT_DIR)/flow/load.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

# CHAIN HEADS
# load_timing takes out the CLK to SI arcs of the flops on the scan inputs.
# Once the chains are stitched those flops are the chain heads, whose hold
# sign-off times, so their arcs are enabled again.
set heads {}
foreach net [get_nets -quiet scan_in*] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin lib_pin_name] eq "SI" } {
      lappend heads [get_cells -of_objects $pin]
    }
  }
}
if { [llength $heads] > 0 } {
  unset_disable_timing -from CLK -to SI $heads
}

# NAME CLASHES
# A lockup latch and the net it drives share a name, which the SPEF reader
# takes for a pin, so the nets are renamed here as finish.tcl does.
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
  }
}

set step_start [clock seconds]
set step_times {}
proc step_done { step } {
  set seconds [expr { [clock seconds] - $::step_start }]
  lappend ::step_times $step $seconds
  puts "eco step $step $seconds s"
  set ::step_start [clock seconds]
}

# A session that reads its commands from standard input carries on after an
# error and exits with 0, so the commands run inside a catch that exits with 1.
proc run_session { commands log } {
  set script "if { \[catch {\n$commands\n} message\] } {\n"
  append script "  puts \"session failed: \$message\"\n  exit 1\n}\n"
  exec openroad -threads $::env(FLOW_THREADS) -no_init -no_splash << $script > $log 2>@1
}

# Extraction rewrites the wires it reads (odb::orderWires), which leaves shorts
# in a routed database. Each extraction therefore runs in a session of its
# own on a written copy, and this session only reads the SPEF.
proc extract { database spef } {
  set commands [join [list \
    [list read_db $database] \
    [list extract_parasitics -ext_model_file $::flow(PLATFORM_DIR)/rcx_patterns.rules] \
    [list write_spef $spef]] \n]
  run_session $commands [file rootname $spef].log
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  # The port budgets count from the mean clock arrival at the registers, which
  # moves with the parasitics, so the SDC is read again on the new ones.
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR)} $messages] } {
    puts $messages
    utl::error FLW 85 "reading $::env(FLOW_SDC) on the extracted parasitics gave warnings or errors"
  }
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

proc figures { prefix } {
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "%s_wns_setup_%s_ps %.1f" $prefix $scene [sta::worst_slack -scene $scene -max]]
    lappend lines [format "%s_tns_setup_%s_ps %.1f" $prefix $scene [sta::total_negative_slack -scene $scene -max]]
    lappend lines [format "%s_wns_hold_%s_ps %.1f" $prefix $scene [sta::worst_slack -scene $scene -min]]
    lappend lines [format "%s_tns_hold_%s_ps %.1f" $prefix $scene [sta::total_negative_slack -scene $scene -min]]
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/eco_${prefix}_setup.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/eco_${prefix}_hold.rpt

  # sta::max_fanout_violation_count crashes in this build, so the violating
  # pins are counted in the report.
  set electrical $::reports/eco_${prefix}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set report [open $electrical]
  foreach line [split [read $report] \n] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      if { ![dict exists $counts $section] } {
        utl::error FLW 84 "violation outside a known section of $electrical"
      }
      dict incr counts $section
    }
  }
  close $report
  lappend lines "${prefix}_slew_violations [dict get $counts slew]"
  lappend lines "${prefix}_cap_violations [dict get $counts capacitance]"
  lappend lines "${prefix}_fanout_violations [dict get $counts fanout]"
  puts [join $lines \n]
  return $lines
}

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
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections {}
foreach net [signal_nets] {
  if { [$net getWire] ne "NULL" } {
    dict set connections [$net getName] [net_pins $net]
  }
}

# A net loses its wires once its pins changed or one of its cells moved or
# took a master of another shape, so that the detailed router routes it
# afresh. A swap to another threshold voltage keeps the pin shapes, and with
# them the wires.
proc master_shapes { name } {
  global shape_cache
  if { [info exists shape_cache($name)] } {
    return $shape_cache($name)
  }
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shape_cache($name) $shapes
  return $shapes
}

proc changed_inst { inst } {
  set name [$inst getName]
  if { ![dict exists $::placed $name] } {
    return 1
  }
  lassign [dict get $::placed $name] master location orient
  if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    return 1
  }
  set now [[$inst getMaster] getName]
  return [expr { $now ne $master && [master_shapes $now] ne [master_shapes $master] }]
}

set rerouted {}
proc release_wires {} {
  set released 0
  foreach net [signal_nets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set name [$net getName]
    set changed [expr { ![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net] }]
    if { !$changed } {
      foreach iterm [$net getITerms] {
        if { [changed_inst [$iterm getInst]] } {
          set changed 1
          break
        }
      }
    }
    if { $changed } {
      odb::dbWire_destroy $wire
      lappend ::rerouted $name
      incr released
    }
  }
  puts "$released nets lose their wires"
}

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

unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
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

# DETOURS AND TIMING ON THE GLOBAL ROUTES
# Each rerouted net's guide length (the longer side of each guide box) is
# set against its pins' span, so that a detour shows before the detailed
# route.
proc count_detours { file } {
  set detours [open $file w]
  set detoured 0
  foreach name [lsort -unique $::rerouted] {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    set span [expr { ([$box dx] + [$box dy]) / 1000.0 }]
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr { $length + max([$box dx], [$box dy]) / 1000.0 }]
    }
    puts $detours [format "%s %.1f %.1f" $name $span $length]
    if { $span > 20.0 && $length > 3.0 * $span } {
      incr detoured
    }
  }
  close $detours
  return $detoured
}

# The rerouted nets are timed on their global routes and every other net on
# the extraction before the stage. estimate_parasitics -global_routing gives
# every net its guides' parasitics, so the extracted parasitics of the nets
# that kept their wires are read again on top, from a copy of the SPEF
# without the rerouted nets.
proc time_on_global_routes { prefix } {
  estimate_parasitics -global_routing
  set names [open $::env(FLOW_DIR)/5_3_eco_rerouted.txt w]
  set expected 0
  foreach name [lsort -unique $::rerouted] {
    puts $names $name
    if { [dict exists $::connections $name] } {
      incr expected
    }
  }
  close $names
  set kept $::env(FLOW_DIR)/5_3_eco_kept.spef
  set dropped [exec python3 $::env(PROJECT_DIR)/flow/spef_drop.py \
    $::env(FLOW_DIR)/5_3_eco_before.spef $::env(FLOW_DIR)/5_3_eco_rerouted.txt $kept]
  # Every rerouted net that had wires before the stage is in the SPEF.
  if { $dropped != $expected } {
    utl::error FLW 87 "the SPEF held $dropped of the $expected rerouted nets that had wires"
  }
  read_spef -corner slow $kept
  read_spef -corner fast $kept
  file delete $kept
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR)} $messages] } {
    puts $messages
    utl::error FLW 88 "reading $::env(FLOW_SDC) on the global routes gave warnings or errors"
  }
  set lines [list "${prefix}_detoured_nets [count_detours $::reports/eco_${prefix}_detours.txt]" \
    "${prefix}_rerouted_nets [llength [lsort -unique $::rerouted]]" \
    [format "${prefix}_wns_setup_slow_ps %.1f" [sta::worst_slack -scene slow -max]] \
    [format "${prefix}_tns_setup_slow_ps %.1f" [sta::total_negative_slack -scene slow -max]] \
    [format "${prefix}_wns_hold_slow_ps %.1f" [sta::worst_slack -scene slow -min]] \
    [format "${prefix}_wns_hold_fast_ps %.1f" [sta::worst_slack -scene fast -min]]]
  puts [join $lines \n]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/eco_${prefix}_setup.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $::reports/eco_${prefix}_hold.rpt
  return $lines
}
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
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 20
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
# The router runs in a session of its own on a written copy. It can stop with
# DRT-1231 on a pin of a net that was not touched: that net loses its wires
# too, and the router starts again in a fresh session, because a second
# detailed_route in one session kept 732 markers that it never cleared.
# On the sixth routed database the two pins that it named (a T request flop's
# SE and a miss table line's D) had no added, moved or resized cell within
# 4 um, so the release is widened to every signal net of the named pin's cell
# (its clock net keeps its wires), and the router may start again up to five
# times.
global_connect
check_supplies
set route_input $::env(FLOW_DIR)/5_3_eco_grt.odb
set route_log $::env(FLOW_DIR)/5_3_eco_route.log
set drc_report $reports/eco_drc.rpt
set route_commands [join [list \
  [list read_db $route_input] \
  "set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)" \
  [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -save_guide_updates -verbose 1] \
  {design_is_routed -verbose} \
  [list write_db $::env(OUTPUT_DB)]] \n]

set attempts 0
while { 1 } {
  incr attempts
  write_db $route_input
  file delete -force $drc_report
  set failed [catch { run_session $route_commands $route_log } message]
  set log [open $route_log]
  set routing [read $log]
  close $log
  puts $routing
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $routing]
  if { $pins eq {} || $attempts >= 6 } {
    utl::error FLW 80 "detailed route failed after $attempts attempts: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 81 "DRT-1231 names $pin, which is no connected cell pin"
    }
    foreach cell_pin [[$iterm getInst] getITerms] {
      set net [$cell_pin getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
           || [[$cell_pin getMTerm] getSigType] eq "CLOCK" } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
      puts "wires of [$net getName] removed for $pin"
    }
  }
}
file delete $route_input

if { ![file exists $drc_report] } {
  utl::error FLW 82 "the router wrote no DRC report"
}
set drc [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set unrouted [regexp -all {ODB-0232} $routing]
puts "detailed route violations $violations, unrouted nets $unrouted, $attempts attempts"
step_done detailed_route

proc write_summary { lines } {
  set summary [open $::reports/eco_summary.txt w]
  puts $summary [join $::before_figures \n]
  puts $summary [join $::grt_figures \n]
  puts $summary "cells_added $::added"
  puts $summary "cells_resized $::resized"
  puts $summary "nets_rerouted [llength [lsort -unique $::rerouted]]"
  puts $summary "route_attempts $::attempts"
  puts $summary "router_violations $::violations"
  puts $summary "unrouted_nets $::unrouted"
  foreach line $lines {
    puts $summary $line
  }
  foreach {step seconds} $::step_times {
    puts $summary "time_${step}_s $seconds"
  }
  close $summary
  puts [exec cat $::reports/eco_summary.txt]
}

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
